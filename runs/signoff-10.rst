signoff-10: release 3.0 runs and the metal database's sign-off
================================================================

Release runs of 3.0
-------------------

Each ran from its own clean clone of 4706c01 with an empty build folder,
with ``SIGNOFF_ARGS=--release``, two side by side at 4 threads:

========================= ================================== ======= ========
target                    verdict                            checks  time
========================= ================================== ======= ========
``make signoff``          SIGNOFF PASS ``nautical_cc``       30      2,040 s
``make signoff-eco``      SIGNOFF PASS ``nautical_cc_eco``   31      2,552 s
========================= ================================== ======= ========

Both passed every own check and exited 0. Their figures equal the working
build's in *spares-01* (setup +38.5 and +22.7 ps at SS, hold +3.9 ps at FF,
44.36 and 43.33 mW, 3,845 ECO cells changed, no DRC marker in the default
draw). In the ECO clone ``make check-release-3.0`` found all seven netlists
and routed DEFs equal to the release sums, and in the frozen clone the three
that it builds. On the working build ``make check-release-3.0`` and
``check-release-2.1`` to ``check-release-2.3`` exited 0.

The default draws of the two runs are listed in
``runs/drc-windows/3.0``: 77 windows each. Release 3.0 is commit 4706c01.

Whole sign-off of the metal database
------------------------------------

``make signoff-metal SIGNOFF_ARGS=--record`` on the working build, at
388c1d2, after the splice fix of *metal-01*, took 2,063 s with the views and the own checks: SIGNOFF PASS
``nautical_cc_metal`` with 30 checks, among them ``frozen`` (16 of 16, with
``ports``, ``clock_tree``, ``base_layers``, ``pins``, ``pin_order`` and
``outline`` kept and the layers V4 to M9 held), ``equiv`` against the
patched RTL's synthesized netlist (6 of 6), ``rtl`` against the patched RTL
(7 of 7), ``gatesim`` (24 of 24, the bench on the routed netlist),
``parasitics`` (3 of 3) and ``rebuilt`` (10 of 10). All nine own checks
passed. Its figures:

================================ ===================================
figure                           metal database
================================ ===================================
setup slack, SS (ps)             +22.6
hold slack, FF (ps)              +3.9
scan shift setup, SS (ps)        +313.6
standard-cell power (mW)         43.33 (the ECO's 43.33)
power in all (mW)                116.55
static drop (%)                  1.52
clock skew (ps)                  32.5
mutants caught                   27 of 30, control 17 of 20
coverage, lines and branches     100%, 99.7%
================================ ===================================

The metal database is not yet released: the release runs of all six
databases from a clean clone of the 3.1 commit were not made in this run.
The first whole run, before the splice fix, failed ``parasitics`` alone on
four extended nets (*metal-01*).

CI
--

``.ci/run`` from a clean clone of 388c1d2 with an empty home folder passed
its 24 steps in 813 s, the metal-only ECO's function checks and the spare
fault check among them. An earlier CI run, at 0b05672, failed the spare fault
check alone, because the placement-only build has no reports folder; the
target now creates it.
