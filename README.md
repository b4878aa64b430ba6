# Nautical-CC

Nautical-CC is a 4:1 fixed-ratio multisample color compressor for the write
path of a mobile GPU's system cache. It takes a 4x4-pixel tile at 4x MSAA in
RGBA8 (2,048 bits) at one pixel a cycle and sends one 512-bit line in four
beats, one tile every 16 cycles at 1.1 GHz. Each pixel's samples are folded
into at most two colors, the tile is split into up to four partitions, two
least-squares passes fit the endpoints, and three error lanes try three bit
splits of the line and the best one is sent. It is one flat ASAP7 block with
15 register-file macros at `LANES` = 3. Three more products come from the same
RTL: the four-lane block `nautical_cc_lanes4`, which has the error weights
built in, tries four bit splits a tile and holds 16 register files, the
1,200 MHz speed grade `nautical_cc_1200`, the three-lane block with the
weights hardened for an 833 ps clock, and the tall outline
`nautical_cc_tall`, the same block on a 1:1.5 outline with its ports on the
north, south and west edges.

![Routed and filled layout, release 3.0 frozen database with its spare cells, register files named (make picture, spares-01)](doc/layout_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and what chip integration needs is in
`doc/integration.rst` and `doc/handoff.rst`. The error weights change is
specified in `doc/eco_weights.rst` and the metal-only change in
`doc/eco_metal.rst`. The design review and the test or run that covers each
finding are in `doc/design_review.rst`. The release notes, with the status
of every earlier release, are in `doc/release.rst`.

## Status

Release 3.0 puts 129 groups of 14 spare cells (1,806 cells, 152 um2) into the
base layers of the frozen database, one in each 16 um grid square with room,
and builds the error weights ECO again on it; the outline, the pins, the
register file places and so the abstract are release 2.0's, and the
derivatives are unchanged (`runs/spares-01.rst`). Both databases pass every
target of release 2.0 with the spares: the working build's whole sign-off
runs passed every check but `rebuilt`, which passed once the new timing
models were committed, and every own check passed. The release runs from a
clean clone are in `runs/signoff-10.rst`. `make check-release-3.0` holds the
3.0 netlists and routed DEFs; release 2.0 is built from its own commit. The
metal-only ECO `nautical_cc_metal` (release 3.1) saturates the dropped-tile
count at 255 and reads revision 0x02 with 12 spare gates of three groups on
the 3.0 ECO database, on M1 to M4 alone: every cell, the fill and every shape
from V4 up are the ECO's, and its abstract is byte-identical to the ECO's
(`runs/metal-01.rst`). Its whole sign-off on the working build gave SIGNOFF
PASS with 30 checks, the held layers and base layers included
(`runs/signoff-10.rst`). It is not yet released: the release runs of all six
databases from a clean clone, and DRC draws over the windows that its changed
wires cross, remain (`doc/release.rst`).

| target | limit | frozen | ECO | metal ECO | four-lane derivative | 1,200 MHz grade | tall outline | run |
|---|---|---|---| --- |---|---|---|---|
| clock `clk`, functional, extracted | 909 ps (grade 833 ps) | setup +38.5 ps (SS), hold +3.9 ps (FF) | setup +22.7 ps (SS), hold +3.9 ps (FF) | setup +22.6 ps (SS), hold +3.9 ps (FF) | setup +29.9 ps (SS), hold +2.4 ps (FF) | setup +11.7 ps (SS), hold +4.5 ps (FF) at 833 ps | setup +26.1 ps (SS), hold +9.0 ps (FF) | sign-off, spares-01, metal-01, lanes4-01, grade-01, tall-02 |
| scan shift mode | 10 ns | setup +473.9 ps (SS) | setup +314.0 ps (SS) | setup +313.6 ps (SS) | setup +397.3 ps (SS) | setup +357.9 ps (SS) | setup +470.3 ps (SS) | sign-off, spares-01, metal-01, lanes4-01, grade-01, tall-02 |
| tile interval | 16 cycles | 16.00 | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | bench `+test=workload`, signoff-05, lanes4-01, grade-01, tall-02 |
| latency, first beat to last line beat | 136 cycles | 133 | 133 (weighted) | 133 (weighted) | 133 (weighted) | 133 (weighted) | 133 (weighted) | bench `+test=workload`, signoff-05, lanes4-01, grade-01, tall-02 |
| standard-cell power on the workload (flops, clock tree, logic) | 48.0 mW (derivative 57.0 mW, grade 52.4 mW) | 44.4 mW (18.8, 10.5, 15.1) | 43.3 mW (18.3, 10.2, 14.9) | 43.3 mW (18.3, 10.2, 14.9) | 50.7 mW (21.4, 11.6, 17.7) | 47.7 mW (19.5, 11.3, 16.9) | 43.9 mW (18.0, 10.7, 15.2) | sign-off goal, spares-01, `runs/power-01.rst`, lanes4-01, grade-01, tall-02 |
| cells | about 50,000 planned; sign-off accepts synthesized cells up to 1.5 times the `cells` setting of 100,000 | 102,500 synthesized, 120,837 placed (1,806 spares) | 103,379 synthesized, 123,002 placed (1,806 spares) | 102,510 synthesized from its RTL, 123,002 placed, the ECO database's cells | 122,031 synthesized, 141,252 placed | 108,851 synthesized, 126,887 placed | 103,379 synthesized, 124,173 placed | sign-off size and placement checks, spares-01, lanes4-01, grade-01, tall-02 |
| clock gates | full clock gating | 41 in the RTL and 565 inferred, 12,744 of 20,408 flops behind an inferred gate | the same | the same | 44 in the RTL and 629 inferred, 14,282 of 23,703 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,502 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,502 flops behind an inferred gate | synthesis, `runs/gating-01.rst`, lanes4-01, grade-01, tall-02 |
| ECO cells added, removed or moved | under 5% of 102,500 (5,124) | | 3,845 | 0 added, removed, moved or resized (metal-only) | not an ECO | not an ECO | not an ECO | sign-off frozen check and goal, spares-01 |
| outline | 1.5:1 (tall outline 1:1.5), 54% at the start of placement (2.0: die at most 38,300 um2; derivative 42,450 um2; grade 37,800 um2) | 233.280 x 157.140 um from the origin, 36,658 um2, 53.89% (54.33% with the spares) | unchanged | unchanged | 250.992 x 169.020 um from the origin, 42,423 um2, 53.87% | 236.790 x 159.570 um from the origin, 37,785 um2, 53.85% | 157.572 x 234.630 um from the origin (1:1.5), 36,971 um2, 53.77% | sign-off goals, `make check-floorplan`, spares-01, lanes4-01, grade-01, tall-02 |
| clock insertion, skew (flops and register files) | 350 ps, 80 ps | 279.3 ps, 36.5 ps (SS) | 279.7 ps, 36.5 ps (SS) | 279.7 ps, 36.5 ps (SS) | 292.5 ps, 28.3 ps (SS) | 284.3 ps, 25.3 ps (SS) | 275.7 ps, 22.3 ps (SS) | `make clock-report`, `make eco-clock-report`, `make lanes4-clock-report`, `doc/handoff.rst`, `make 1200-clock-report`, `make tall-clock-report` |
| SLVT share | 32% | 24.4% | 25.0% | 25.0% | 24.8% | 19.3% | 22.7% | `flow/check_slvt.py`, spares-01, lanes4-01, grade-01, tall-02 |
| static IR drop | 3% | 1.56% (10.9 mV) | 1.52% (10.7 mV) | 1.52% (10.7 mV) | 1.57% (11.0 mV) | 1.49% (10.4 mV) | 1.83% (12.8 mV) | sign-off, spares-01, lanes4-01 (estimate: register file power from the specification), grade-01, tall-02 |
| power in all | none set | 119.0 mW | 116.6 mW | 116.6 mW | 127.4 mW | 127.1 mW | 117.3 mW | sign-off, spares-01, lanes4-01 (estimate), grade-01, tall-02 |
| router violations, DRC, LVS | 0, clean, clean | 0, clean (77 of 384 windows, the default draw), clean | 0, clean (77 of 384 windows, the default draw), clean | 0, clean (see the open list), clean | 0, clean (353 of 442 windows over 11 draws), clean | 0, clean (287 of 384 windows over 9 draws), clean | 0, clean (293 of 384 windows over 10 draws), clean | sign-off, `runs/drc-04.rst`, `runs/drc-05.rst`, `runs/drc-06.rst` |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off; survivors in `runs/mutants-02.rst` and `runs/lanes4-01.rst`, `runs/grade-01.rst`, `runs/tall-02.rst` |
| coverage, lines and branches | 90%, 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off, signoff-05, lanes4-01, grade-01, tall-02 |

## What is open

- DRC of the 3.0 and metal GDS: clean draws have checked 242 of the frozen
  GDS's 384 windows, 237 of the ECO's (five draws each) and 262 of the metal
  GDS's (seven), below release 2.0's 346 and 345. Of the 9 windows that the metal
  change's shapes touch, 5 are drawn and 4 (columns 10 and 11 over the south
  register file row) are not; the deck picks windows by seed and cannot be
  pointed at one. Every unchecked window is listed in `runs/drc-07.rst`. The
  released derivatives keep the coverage of `runs/drc-06.rst`: 293 of the
  tall outline's 384 windows, 287 of the grade's and 353 of the derivative's
  442, with 91, 97 and 89 unchecked.
- Release 3.1 is not released: the release runs of all six databases from a
  clean clone of its commit are not made (`doc/release.rst`).
- The frozen and ECO databases' hold margin at FF is 3.9 ps (release 2.0:
  4.9 and 5.0 ps); the worst hold paths of the 3.0 databases were not read
  for this record.
- The timing models differ from the routed block by more than 1 ps in places
  that are traced and listed in `doc/handoff.rst`: the reset inputs' checks
  (the block's `-ignore_clock_latency` bound, up to 224 ps), the `clk` driving
  cell on a lumped pin (up to 2.6 ps at 2.0 and 3.1 ps on the derivative),
  the slew tables at the low `tile_addr` pins (up to 2.8 ps on the grade and
  3.8 ps on the derivative) and, in the scan shift models, at the scan inputs'
  long wires (up to 4.0 ps, 4.2 ps with the `clk` driver;
  `runs/models-03.rst`). The derivative's shift model asks up to 9.9 ps more
  hold at `line_ready` than the block, and the end that its table stands for
  was not found.
- Mutants: six survivors of the frozen draw, four of the derivative's, six
  of the grade's and the same six of the tall outline's stay with written
  reasons (`runs/mutants-02.rst`, `runs/lanes4-01.rst`, `runs/grade-01.rst`,
  `runs/tall-02.rst`), among them a lane's clock gate
  held open, which no port shows: the bench may not look inside the design,
  so no simulation checks that a gated clock stops. The inferred gates have
  no mutants of their own, since mutants change the RTL.
- The clock gates were chosen from the enable structure and timing, not from
  the workload's activity; 222 enable bits (231 in the derivative) in sets
  under 8 bits keep their muxes (`runs/gating-01.rst`).
- The register files have a typical view only, and their inside is a black
  box: paths through them, power and IR drop are estimates. The derivative's
  hold at FF has 2.4 ps of margin, into a trial register file's read address,
  and the grade's 4.5 ps, into a queue register file.
- The grade meets 833 ps by +11.7 ps at SS, on the path from `line_ready` to
  the output queue's beat count, which uses about 235 ps of its 303 ps inside
  the block.
- The ECO testbench draws random weights only as case configurations scaled
  by a common factor, or with one lane enabled, and no case tells a 27-bit
  total from a 28-bit one. The derivative and the grade use the same
  testbench.
- The cell count is twice the plan's estimate of 50,000 (`LANES` = 3 is the
  value nearest it, `runs/lanes.rst`); the sign-off size check accepts it,
  the derivative's 122,031 and the grade's 108,851 as well.
- The tall outline's static drop is 1.83%, above the rows' 1.5%, worst at
  L0, an outer register file of the east column, and its wire 7% longer than
  the 2.0 ECO database's (`runs/tall-02.rst`).

## Building

You need the machine's synthesis, place-and-route, simulation and equivalence
tools (named with their versions in `tools/README.rst`), Verilator, OpenROAD,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a scratch folder if you want the results outside the
checkout.

| command | what it does |
|---|---|| --- 
| `bash .ci/run` | the test command: the function sign-off checks of the frozen design, the ECO, the metal-only ECO, the derivative, the grade and the tall outline, the floorplan check's failure on a missing spare group, and for the frozen design, the derivative, the grade and the tall outline the flow through placement with its checks, equivalence of the placed netlist and the early sign-off |
| `bash tests/run_bench.sh` | the twelve testbench runs in Verilator and the workload in the four-state simulator |
| `bash tests/run_xcheck.sh [NETLIST]` | the four-state reset check, on the RTL or on a netlist |
| `make synth` | synthesis at `LANES` = 3 |
| `make place` | floorplan, power grid, placement, scan stitching and placed timing in both modes |
| `make ci-flow` | placement with the constraint, macro, supply, floorplan, scan and SLVT checks |
| `make equiv-place` | the placed, stitched netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make gds` | clock tree, repair, routing, final views and the GDS |
| `make picture` | the placed and the routed layout pictures |
| `make clock-report` | insertion and skew at every clock pin, at both corners |
| `make enable-report ENABLE_STAGE=4_cts` | setup slack of the clock gates' enables among all endpoints |
| `make gate-subtree` | delay from each clock gate's clock pin to its registers on the routed tree |
| `make signoff` | the frozen GDS, then its whole sign-off and the project's own checks |
| `make views check-views` | hand-off views of the frozen database and their check (pins, outline, origin) |
| `make update-views` | the abstract and timing models copied into `views/frozen`, which sign-off holds to the database |
| `make compare-models` | the timing models against the routed block, port by port at SS, TT and FF in both modes |
| `make eco-rtl` | the ECO's RTL and testbench, patched from `eco/` into `build/eco` |
| `make eco-gds` | the ECO stages on the frozen routed database, and their GDS |
| `make signoff-eco` | the ECO GDS, then its whole sign-off and its own checks |
| `make views-eco check-views-eco` | hand-off views of the ECO database and their check |
| `make equiv-eco-logic equiv-eco-final` | the joined netlist against the patched RTL, and the routed ECO netlist against the joined netlist |
| `make check-release-3.0` | release 3.0's netlists and routed DEFs against their release checksums (`runs/release-3.0.sha256`) |
| `make check-floorplan-fault` | the floorplan check on a placed DEF with one spare group removed, which it must fail |
| `make spare-maps` | the spare maps of the frozen and ECO databases in `views/spares` |
| `make metal-rtl` | the metal-only ECO's RTL and testbench, with the weights patches and the metal patches, in `build/metal` |
| `make metal-gds` | the metal-only ECO's stages on the routed ECO database, and their GDS |
| `make metal-compare` | the metal database against the ECO database: cells, fill, pins, supplies and every shape from V4 up |
| `make signoff-metal` | the metal GDS, then its whole sign-off and its own checks |
| `make views-metal check-views-metal compare-models-metal` | hand-off views of the metal database, their check and the timing models against the block |
| `make equiv-metal-logic equiv-metal-final` | the patched RTL's synthesized netlist against the patched RTL, and the routed metal netlist against that netlist |
| `make lanes4-source check-lanes4-source` | the four-lane derivative's RTL and testbench, patched into `build/lanes4`, and their check |
| `make lanes4-TARGET` | any flow target above on the derivative in `build/lanes4` (`lanes4-gds`, `lanes4-views`, `lanes4-clock-report`, `lanes4-compare-models`, `lanes4-picture`) |
| `make signoff-lanes4` | the derivative's GDS, then its whole sign-off and its own checks |
| `make risk-report RISK_STAGE=3_place` | setup slack of the trial reads, the L1 read bus, mode select, the lane sums, the refine squares and products and `line_ready` (`lanes4-risk-report` and `1200-risk-report` on the other databases) |
| `make check-release-2.1` | release 2.1's derivative netlists and routed DEF against their checksums (`runs/release-2.1.sha256`) |
| `make 1200-source check-1200-source` | the 1,200 MHz grade's RTL and testbench, patched into `build/1200`, and their check |
| `make 1200-TARGET` | any flow target above on the grade in `build/1200` with its 833 ps constraints (`1200-gds`, `1200-views`, `1200-clock-report`, `1200-compare-models`, `1200-enable-report`, `1200-picture`) |
| `make signoff-1200` | the grade's GDS, then its whole sign-off and its own checks |
| `make check-release-2.2` | release 2.2's grade netlists and routed DEF against their checksums (`runs/release-2.2.sha256`) |
| `make tall-source check-tall-source` | the tall outline's RTL and testbench, patched into `build/tall`, and their check |
| `make tall-TARGET` | any flow target above on the tall outline in `build/tall`, with the register files in columns (`FLOORPLAN_STYLE=columns`) and its own constraints (`tall-gds`, `tall-views`, `tall-clock-report`, `tall-compare-models`, `tall-risk-report`, `tall-picture`) |
| `make signoff-tall` | the tall outline's GDS, then its whole sign-off and its own checks |
| `make check-release-2.3` | release 2.3's tall outline netlists and routed DEF against their checksums (`runs/release-2.3.sha256`) |
| `python3 flow/report_escape.py DEF` | the M4 and M6 tracks that carry signals out of each register file pair toward the logic, on a routed DEF |
| `make drc-draw DRC_SEED=N` | one further draw of the DRC deck (`DRC_CONFIG=nautical_cc_eco`, `nautical_cc_lanes4`, `nautical_cc_1200` or `nautical_cc_tall` for the other GDS), with its window list kept in `runs/drc-windows` and the coverage of all listed draws |

`SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` passes that option to the
sign-off command. The reference model writes the test cases:
`python3 model/nautical_cc_model.py cases tests/cases/lanes3 --lanes 3`, and
`python3 model/nautical_cc_model.py weights tests/cases/weights/lanes3 --lanes 3`
for the ECO.

Run records are in `runs/`, with one line a run in `runs/table.csv`, and the
sign-off figures of all five databases in `runs/signoff.csv`.
