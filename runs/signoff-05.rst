signoff-05: release 2.0, both databases signed off
===================================================

Release 2.0 rebuilt the frozen database with the clock gates that synthesis
now infers (run record *gating-01*) and the error weights ECO on it. Both
databases were first signed off in whole runs with ``--record``, in the
working checkout, since every main figure moved. The databases were built at
38d9144; the commits after it changed records, documents, the views' ORIGIN
format and the model comparison's bounds, not the layout.

Recorded runs
-------------

The frozen run (``signoff run signoff/nautical_cc.toml -j 4 --record``) gave::

  PASS  slack        36 of 36 items passed, 671 s
  PASS  power        4 of 4 items passed, 803 s
  PASS  rtl          7 of 7 items passed, 1149 s
        note: not a full proof: 3311 of 63620 compare points rest on 20000 random cycles
  PASS  drc          3 of 3 items passed, 1929 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2189 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS nautical_cc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ECO run (``signoff run signoff/nautical_cc_eco.toml -j 4 --record``)
gave::

  PASS  frozen       3 of 3 items passed, 216 s
  PASS  equiv        6 of 6 items passed, 658 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 30 passed; not applicable: antenna, levels, faults, record

with ``eco_cells_changed=3729`` (2,902 added, 827 removed, none moved or
resized) against the bound of 5,124 and ``cell_power_mw=42.955``. Both runs
wrote their figures into ``runs/signoff.csv``.

The sign-off ``rtl`` check passes, but 3,311 of its 63,620 compare points
rest on 20,000 random cycles rather than a proof. The equivalence check with
the synthesis hints (``make equiv``) proved the routed netlist equal to the
RTL, which covers those points.

Own checks
----------

``make own-checks`` passed all seven on the frozen database: the four-state
reset check on the RTL and on the synthesized netlist, the shift through all
nine chains with the resets held and released, the clock report (275.0 ps
insertion, 28.5 ps skew at SS), the floorplan check (53.89%, the die's corner
at the origin, 606 clock gate test pins on ``scan_en``), the SLVT check
(22.9%) and the equivalence of the routed netlist. ``make own-checks-eco``
passed all eight on the ECO database, with the reset check also on the joined
netlist and both steps of the joined netlist's proof.

Comparison with release 1.0.1
-----------------------------

============================== ============= ============= ============= =============
figure                         1.0.1 frozen  2.0 frozen    1.0.1 ECO     2.0 ECO
============================== ============= ============= ============= =============
setup at SS (ps)               +26.6         +32.8         +26.6         +20.9
hold at FF (ps)                +6.2          +4.9          +6.2          +5.0
shift setup at SS (ps)         +349.7        +494.1        +319.9        +274.9
standard-cell power (mW)       58.1          44.0          not split     43.0
power in all (mW)              132.9         118.7         129.8         116.2
die area (um2)                 38,298        36,658        38,298        36,658
============================== ============= ============= ============= =============

The full before-and-after table is in run record *power-01*.

Release runs
------------

Release 2.0 is commit 6f4992c. Each database was rebuilt from its own clean
clone of that commit, with a new, empty build folder under ``/var/cache``,
and signed off by its make target with the release bars
(``SIGNOFF_ARGS=--release``, ``THREADS=6``). The clones stood where the
sign-off command's lock check finds the locked limits, so it ran and passed.
Two DRC draws ran beside them with three cores each.

Frozen database, ``make signoff``: synthesis, the whole flow, the GDS merge,
the views, the sign-off command and the seven own checks, exit 0 after
2,812 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS nautical_cc: 30 passed; not applicable: frozen, antenna, levels, faults
  own checks: 0 failed

The clone's synthesized netlist and routed DEF have the same SHA-256 as the
working checkout's.

ECO database, ``make signoff-eco``, in its own clone with an empty build
folder: synthesis and the frozen flow, the ECO RTL and testbench copies, the
ECO logic, the two ECO stages, the GDS, the views, the sign-off command and
the eight own checks, exit 0 after 3,191 s::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       3 of 3 items passed, 320 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS nautical_cc_eco: 31 passed; not applicable: antenna, levels, faults
  own checks: 0 failed

``.ci/run`` passed in clean clones with an empty home folder at 6f4992c
(6 passed, 0 failed, 445 s in its steps) and at 0c1eed9 (6 passed, 0 failed,
425 s).
