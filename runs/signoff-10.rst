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
