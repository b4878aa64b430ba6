signoff-04: release 1.0.1 from clean clones
===========================================

Release 1.0.1 is commit ad083ad. Both databases were rebuilt from clean
clones of that commit, each with a new, empty build folder under
``/var/cache``, and signed off by their make targets with the release bars
(``SIGNOFF_ARGS=--release``, ``THREADS=6``). The clones stood where the
sign-off command's lock check finds the locked limits, so it ran and passed
in every run. No figure moved from the record, so nothing was recorded again.

Frozen database, ``make signoff``
---------------------------------

The target ran synthesis, the whole flow, the GDS merge, the hand-off views,
the sign-off command and the six own checks, and exited 0 after 3,271 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

The routed DEF has the SHA-256 of the working checkout's, and the views that
the clone wrote equal the committed ones (``rebuilt``).

ECO database, ``make signoff-eco``
----------------------------------

In the same clone, after the frozen run, the target built the ECO RTL and
testbench copies, the ECO logic, the two ECO stages, the GDS and the views,
ran the sign-off command and the seven own checks, and exited 0 after
3,660 s::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  frozen       3 of 3 items passed, 414 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

The own checks now include ``equiv-eco-logic`` and ``equiv-eco-final``, and
both proofs were equivalent (run record *eco-02*). The ECO's routed DEF has
the SHA-256 of the working checkout's.

Because that run found the frozen database already built, ``make
signoff-eco SIGNOFF_ARGS=--release THREADS=6`` was also run in a second clean
clone of ad083ad with an empty build folder. It built the frozen flow first
and then everything above, and exited 0 after 3,903 s::

  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen
     - ECO
   * - func setup, SS
     - +26.6 ps
     - +26.6 ps
   * - func hold, FF
     - +6.2 ps
     - +6.2 ps
   * - shift setup, SS
     - +349.7 ps
     - +319.9 ps
   * - synthesized, placed cells
     - 114,875, 125,616
     - 117,423, 127,513
   * - cells added, removed, moved
     -
     - 2,916, 1,019, 0
   * - power
     - 132.9 mW
     - 129.8 mW
   * - static IR drop
     - 1.50%
     - 1.46%
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85%
   * - coverage, lines and branches
     - 100%, 99.7%
     - 100%, 99.7%

These equal the figures of release 1.0 (runs/signoff.csv). The DRC deck ran
on its default draw of 82 windows in each run. The further draws are in the
run record *drc-01*.
