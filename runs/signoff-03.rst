signoff-03: both databases from clean clones, recorded, and the release runs
============================================================================

Each database was rebuilt from a clean clone of the repository with an empty
build folder (a new link to an empty folder under ``/var/cache``) and signed
off with its make target and ``SIGNOFF_ARGS=--record``, at six threads. The sign-off
command's lock check found no locked limits to compare with from the clones,
so it had nothing to judge there. The release runs below were made in the
working checkout, where it passed.

Frozen database, ``make signoff`` at be5a0d0
--------------------------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran synthesis, the whole
flow (416 s of stages), the GDS merge, the sign-off command and the six own
checks, and exited 0 after 3,109 s (52 minutes, with the ECO's run beside it
for most of the sign-off)::

  SIGNOFF PASS nautical_cc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  own checks: 0 failed

The layout came out as in signoff-02 (125,616 cells; func SS setup +17.7 ps
and FF hold +6.0 ps in the flow's own timing), and the 18 recorded figures are
those already in ``runs/signoff.csv``, so the file did not change. A first
attempt with ``SIGNOFF_ARGS="--release --record"`` stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in
a run of your own``: a release is judged against a record made beforehand.

ECO database, ``make signoff-eco``
----------------------------------

``make signoff-eco THREADS=6 SIGNOFF_ARGS=--record`` was run in a second clean
clone at 039d2f2. It built the frozen flow, the ECO RTL and testbench copies,
the ECO logic, the two ECO stages and the GDS (527 s of stages), and the
sign-off command passed::

  SIGNOFF PASS nautical_cc_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  frozen       3 of 3 items passed, 343 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... setup_slack_ns=0.026608 hold_slack_ns=0.006159 ... eco_cells_changed=3935

Its 22 figures were written to ``runs/signoff.csv`` and committed (d6b292b).
Five of the six own checks passed: the four-state reset check of the patched
RTL, the scan shift through all nine chains at their new lengths, the clock
report, the register file places and the SLVT share (25.5%). The sixth, the
project's own equivalence of the routed ECO netlist with the patched RTL, ran
with the patched RTL's synthesis as hints and ended undecided: the
equivalence checker found no relation between the registers (exit 2) and
reported 639 registers without a partner, so ``make signoff-eco`` exited 2 after 3,602 s (60 minutes). The sign-off
command's own ``equiv`` (against the patched RTL's synthesis) and ``rtl``
(against the patched RTL) checks passed on the same netlist.

Two more attempts at the own check did not settle it. With the frozen RTL's
synthesis as hints the proof was undecided in the same way (639 registers
without a partner, first open points at ``cfg_rdata``, no trace shown at a
port). A proof of the routed ECO netlist against the joined netlist, which
``make equiv-eco-logic`` proves equal to the patched RTL, could not start,
because the equivalence rule sets the top's ``LANES`` parameter, which a
netlist does not have. The check stays in ``own-checks-eco`` and is listed in
``signoff/pending`` as ``eco-equivalence``.

The ECO database built in the clone is the same file as the one built in the
working checkout (equal SHA-256 of ``6_final.def``), and the frozen database
is the same as in signoff-02.

==================================  ======================  ======================
figure                              frozen                  ECO
==================================  ======================  ======================
verdict, recorded run               PASS (27, lock N/A)     PASS (28, lock N/A)
setup slack, func SS                +26.6 ps                +26.6 ps
setup slack, shift SS               +349.7 ps               +319.9 ps
hold slack, FF                      +6.2 ps                 +6.2 ps
clock skew (sign-off)               16.9 ps                 17.3 ps
power                               132.9 mW                129.8 mW
static IR drop                      1.50%, 10.5 mV          1.46%, 10.2 mV
placed cells                        125,616                 127,513
cells added, removed, moved                                 2,916, 1,019, 0
nets rerouted                                               4,928
wire length                         693,649 um              723,849 um
mutants, all and control            27 of 30, 17 of 20      27 of 30, 17 of 20
make target, exit and time          0 after 3,109 s         2 after 3,602 s
==================================  ======================  ======================

The two sign-off runs ran side by side; an earlier pair was stopped by a
memory guard when the machine had 2.4 GB left, and only the ECO run of that
pair was lost.

Release runs
------------

Both release runs were made in the working checkout, one after the other
in time with the clean-clone runs, each with its own folder:

==================================================================  ===========================================  =======
run                                                                 verdict                                      time
==================================================================  ===========================================  =======
``signoff run signoff/nautical_cc.toml -j 4 --release``             SIGNOFF PASS nautical_cc: 29 passed          2,551 s
``signoff run signoff/nautical_cc_eco.toml -j 4 --release``         SIGNOFF PASS nautical_cc_eco: 30 passed      2,858 s
==================================================================  ===========================================  =======

The frozen release ran at 039d2f2 and the ECO's at d6b292b, whose design,
configurations and layouts are the same; d6b292b adds only the ECO's recorded
figures and a comment. Lock and record passed in both, so both layouts lie
within 2% of the recorded figures, and ``signoff/pending`` was empty when
they started. The ``eco-equivalence`` row was added afterwards for the own
check above, which the sign-off command does not run.

A clean clone of 12a0920 ran ``.ci/run`` with an empty HOME: 6 passed, 0
failed, in 450 s.
