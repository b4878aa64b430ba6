drc-03: DRC draws on the derivative and both 2.0 GDS
=====================================================

The draws run as in *drc-02*, with ``make drc-draw`` and three cores each.
The four-lane derivative's die has 442 windows (26 columns and 17 rows), of
which the deck checks 89 a run. Its default draw is that of the whole run
of *lanes4-01*, copied to ``build/signoff/drc-nautical_cc_lanes4-default`` to
be counted. Its further draws ran with ``make drc-draw
DRC_CONFIG=nautical_cc_lanes4 DRC_SEED=N``, beside the release runs of
*signoff-06*, and took 18 to 26 minutes each. Three ECO draws (seeds 7, 8 and
9) that finished after *drc-02* was written are counted here, and one more
ECO draw (seed 10) and two frozen draws (seeds 11 and 12) ran beside the
derivative's. All ran on the working checkout's routed databases, whose DEFs
equal release 2.0's.

Results
-------

Every draw passed, with no marker outside the 14 rules that stock blocks also
break (72,494 such markers in the derivative's default draw, not judged).

.. list-table::
   :header-rows: 1

   * - GDS
     - draws passed
     - seeds
     - windows checked
   * - 2.0 frozen
     - 12
     - default, 2 to 12
     - 304 of 384
   * - 2.0 ECO
     - 10
     - default, 2 to 10
     - 291 of 384
   * - four-lane derivative
     - 6
     - default, 2 to 6
     - 296 of 442

Coverage after each ECO draw: 77, 134, 179, 208, 235, 252, 265, 276, 285 and
291. After the frozen draws of seeds 11 and 12: 295 (no new window) and 304.
After each draw of the derivative: 89, 153, 209, 240, 272 and 296.

Not checked: 80 windows of the frozen GDS, 93 of the ECO's and 146 of the
derivative's. The release runs' own draws used the default seed, so they
add no window. A draw still running when this record was written is not
counted.
