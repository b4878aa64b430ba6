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

![Routed and filled layout, release 3.1 frozen database with its spare cells, register files named (make picture, port-01)](doc/layout_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and what chip integration needs is in
`doc/integration.rst` and `doc/handoff.rst`. The error weights change is
specified in `doc/eco_weights.rst` and the metal-only change in
`doc/eco_metal.rst`. The design review and the test or run that covers each
finding are in `doc/design_review.rst`. The release notes, with the status
of every earlier release, are in `doc/release.rst`.

## Status

Release 3.2 corrects the timing models of the 1,200 MHz grade. The model
writer leaves out paths through an arc between two outputs of one cell, and
the grade's worst `line_ready` paths ran through a full adder's carry-to-sum
arc, so its release 3.1 models asked up to 3.2 ps too little setup of that
port. The grade's timing patch now builds the count behind `line_ready` from
gates. The grade was laid out again on its released core with a
byte-identical abstract, `make 1200-compare-models` passes in all eighteen
comparisons, and the grade passed its whole sign-off from a clean clone
with the release bars, SIGNOFF PASS with 30 checks and every own check
(`runs/models-04.rst`). The other five databases are release 3.1's,
unchanged.

Release 3.1 mended the register port: an `rst_n` that met an acknowledge
made the block perform and acknowledge the access again. All six databases
were laid out again with the mend, each on its released core, with every
abstract byte-identical to release 3.0's (`runs/port-01.rst`), and each
passed its whole sign-off from a clean clone with the release bars
(`runs/signoff-11.rst`). The metal-only ECO `nautical_cc_metal` saturates
the dropped-tile count at 255 and reads revision 0x02 with 12 spare gates of
three groups on the release 3.1 ECO database, on M1 to M4 alone: every
cell, the fill and every shape from V4 up are the ECO's. `make
check-release-3.2` holds the netlists and routed DEFs of all six databases.
Release 3.2 is commit 456680d.

| target | limit | frozen | ECO | metal ECO | four-lane derivative | 1,200 MHz grade | tall outline | run |
|---|---|---|---|---|---|---|---|---|
| clock `clk`, functional, extracted | 909 ps (grade 833 ps) | setup +32.1 ps (SS), hold +4.8 ps (FF) | setup +20.2 ps (SS), hold +4.8 ps (FF) | setup +20.2 ps (SS), hold +4.8 ps (FF) | setup +32.2 ps (SS), hold +2.7 ps (FF) | setup +29.2 ps (SS), hold +5.9 ps (FF) at 833 ps | setup +25.6 ps (SS), hold +4.5 ps (FF) | sign-off, signoff-11, grade models-04 |
| scan shift mode | 10 ns | setup +487.0 ps (SS) | setup +310.9 ps (SS) | setup +310.8 ps (SS) | setup +457.5 ps (SS) | setup +371.2 ps (SS) | setup +316.0 ps (SS) | sign-off, signoff-11, grade models-04 |
| tile interval | 16 cycles | 16.00 | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | bench `+test=workload`, signoff-11, grade models-04 |
| latency, first beat to last line beat | 136 cycles | 133 | 133 (weighted) | 133 (weighted) | 133 (weighted) | 133 (weighted) | 133 (weighted) | bench `+test=workload`, signoff-11, grade models-04 |
| standard-cell power on the workload (flops, clock tree, logic) | 48.0 mW (derivative 57.0 mW, grade 52.4 mW) | 44.9 mW (18.8, 11.1, 15.1) | 43.9 mW (18.3, 10.8, 14.9) | 43.9 mW (18.3, 10.8, 14.9) | 50.3 mW (21.4, 11.2, 17.7) | 47.3 mW (19.5, 11.0, 16.9) | 42.8 mW (18.1, 9.8, 14.9) | sign-off goal, signoff-11, grade models-04 |
| cells | about 50,000 planned; sign-off accepts synthesized cells up to 1.5 times the `cells` setting of 100,000 | 102,231 synthesized, 120,872 placed (1,806 spares) | 102,384 synthesized, 122,979 placed (1,806 spares) | 103,580 synthesized from its RTL, 122,979 placed, the ECO database's cells | 121,771 synthesized, 140,978 placed | 108,858 synthesized, 126,341 placed | 102,384 synthesized, 120,124 placed | sign-off size and placement checks, signoff-11, grade models-04 |
| clock gates | full clock gating | 41 in the RTL and 565 inferred, 12,744 of 20,409 flops behind an inferred gate | the same | the same | 44 in the RTL and 629 inferred, 14,282 of 23,704 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,503 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,503 flops behind an inferred gate | synthesized netlists of port-01, grade models-04 |
| ECO cells added, removed or moved | under 5% of 102,500 (5,124) | | 3,819 | 0 added, removed, moved or resized (metal-only) | not an ECO | not an ECO | not an ECO | sign-off frozen check and goal, signoff-11 |
| outline | 1.5:1 (tall outline 1:1.5), 54% at the start of placement (2.0: die at most 38,300 um2; derivative 42,450 um2; grade 37,800 um2; tall 37,000 um2) | 233.280 x 157.140 um from the origin, 36,658 um2, 53.90% (54.33% with the spares) | unchanged | unchanged | 250.992 x 169.020 um from the origin, 42,423 um2, 53.82% | 236.790 x 159.570 um from the origin, 37,785 um2, 53.84% | 157.572 x 234.630 um from the origin (1:1.5), 36,971 um2, 53.57% | sign-off goals, `make check-floorplan`, port-01, grade models-04 |
| clock insertion, skew (flops and register files) | 350 ps, 80 ps | 275.8 ps, 27.1 ps (SS) | 276.2 ps, 27.3 ps (SS) | 276.2 ps, 27.3 ps (SS) | 285.0 ps, 35.2 ps (SS) | 281.2 ps, 32.1 ps (SS) | 294.1 ps, 41.7 ps (SS) | `make clock-report` and its variants in the own checks, signoff-11, grade models-04 |
| SLVT share | 32% | 23.0% | 24.3% | 24.3% | 24.5% | 19.1% | 24.6% | `flow/check_slvt.py`, signoff-11, grade models-04 |
| static IR drop | 3% | 1.57% (11.0 mV) | 1.53% (10.7 mV) | 1.53% (10.7 mV) | 1.57% (11.0 mV) | 1.49% (10.4 mV) | 1.83% (12.8 mV) | sign-off (estimate: register file power from the specification), signoff-11, grade models-04 |
| power in all | none set | 119.6 mW | 117.1 mW | 117.1 mW | 127.1 mW | 126.7 mW | 116.1 mW | sign-off (estimate), signoff-11, grade models-04 |
| router violations, DRC, LVS | 0, clean, clean | 0, clean (77 of 384 windows, the default draw), clean | 0, clean (77 of 384 windows, the default draw), clean | 0, clean (256 of 384 windows over the default draw and five more, every one of the 8 that the metal change touches), clean | 0, clean (89 of 442 windows, the default draw), clean | 0, clean (77 of 384 windows, the default draw), clean | 0, clean (77 of 384 windows, the default draw), clean | sign-off, signoff-11, grade models-04 |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | 28 of 30, 17 of 20 | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off; survivors in `runs/signoff-11.rst`, `runs/mutants-02.rst` and `runs/lanes4-01.rst`, grade models-04 |
| coverage, lines and branches | 90%, 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off, signoff-11, grade models-04 |

## What is open

- DRC: every GDS was laid out again for release 3.1, and the grade's again
  for release 3.2, so the coverage of earlier draws no longer counts. Each
  database has its sign-off's default draw (77 of 384 windows, 89 of 442 for
  the four-lane derivative), clean, and the metal GDS five more clean draws:
  256 of 384 windows, every one of the 8 that its change touches among them.
  The other windows of each GDS are unchecked; the lists are in
  `runs/drc-windows/3.1` and, for the grade, `runs/drc-windows/3.2`.
- Hold at FF has thin margins: 2.7 ps on the four-lane derivative (into a
  queue register file's read address), 4.5 ps on the tall outline, 4.8 ps on
  the frozen, ECO and metal databases and 5.9 ps on the grade. The worst
  paths are named in `runs/signoff-11.rst` and `runs/models-04.rst` and were
  not studied further.
- The timing models differ from the routed block by more than 1 ps in places
  that are traced and listed in `doc/handoff.rst` and `flow/models.mk`: the
  reset inputs' checks (the block's `-ignore_clock_latency` bound, up to
  230.6 ps), the `clk` driving cell on a lumped pin (up to 3.1 ps on the
  derivative), the slew tables at the `tile_addr` pins (up to 3.6 ps on the
  frozen database and 3.8 ps on the derivative) and, in the scan shift models, at the scan inputs'
  long wires (up to 4.0 ps, 4.2 ps with the `clk` driver;
  `runs/models-03.rst`). The derivative's shift model asks up to 9.9 ps more
  hold at `line_ready` than the block, and the end that its table stands for
  was not found.
- Mutants: seven survivors of each three-lane database's draw and five of
  the derivative's stay with written reasons (`runs/signoff-11.rst`,
  `runs/mutants-02.rst`, `runs/lanes4-01.rst`), among them the new one on
  the mended register code, `req_seen`'s reset held off, which the mend
  makes harmless, and a lane's clock gate held open, which no port shows: the bench may not look inside the design,
  so no simulation checks that a gated clock stops. The inferred gates have
  no mutants of their own, since mutants change the RTL.
- The clock gates were chosen from the enable structure and timing, not from
  the workload's activity; 222 enable bits (231 in the derivative) in sets
  under 8 bits keep their muxes (`runs/gating-01.rst`).
- The register files have a typical view only, and their inside is a black
  box: paths through them, power and IR drop are estimates.
- The ECO testbench draws random weights only as case configurations scaled
  by a common factor, or with one lane enabled, and no case tells a 27-bit
  total from a 28-bit one. The derivative and the grade use the same
  testbench.
- The cell count is twice the plan's estimate of 50,000 (`LANES` = 3 is the
  value nearest it, `runs/lanes.rst`); the sign-off size check accepts it,
  the derivative's 121,771 and the grade's 108,858 as well.
- The tall outline's static drop is 1.83%, above the rows' 1.5 to 1.6%,
  worst at L0, an outer register file of the east column (`runs/tall-02.rst`),
  and its wire 3.7% longer than the release 3.1 ECO database's
  (707,622 um against 682,471 um, `runs/signoff-11.rst`).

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
| `make check-release-3.2` | the netlists and routed DEFs of all six databases against the release 3.2 checksums (`runs/release-3.2.sha256`); earlier releases are checked at their own commits |
| `make check-floorplan-fault` | the floorplan check on a placed DEF with one spare group removed, which it must fail |
| `make spare-maps spare-map-metal` | the spare maps of the frozen, ECO and metal databases in `views/spares` |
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
| `make 1200-source check-1200-source` | the 1,200 MHz grade's RTL and testbench, patched into `build/1200`, and their check |
| `make equiv-1200-weights` | the grade's routed netlist against the weights RTL without the grade's timing patch |
| `make 1200-TARGET` | any flow target above on the grade in `build/1200` with its 833 ps constraints (`1200-gds`, `1200-views`, `1200-clock-report`, `1200-compare-models`, `1200-enable-report`, `1200-picture`) |
| `make signoff-1200` | the grade's GDS, then its whole sign-off and its own checks |
| `make tall-source check-tall-source` | the tall outline's RTL and testbench, patched into `build/tall`, and their check |
| `make tall-TARGET` | any flow target above on the tall outline in `build/tall`, with the register files in columns (`FLOORPLAN_STYLE=columns`) and its own constraints (`tall-gds`, `tall-views`, `tall-clock-report`, `tall-compare-models`, `tall-risk-report`, `tall-picture`) |
| `make signoff-tall` | the tall outline's GDS, then its whole sign-off and its own checks |
| `python3 flow/report_escape.py DEF` | the M4 and M6 tracks that carry signals out of each register file pair toward the logic, on a routed DEF |
| `make drc-draw DRC_SEED=N` | one further draw of the DRC deck (`DRC_CONFIG=nautical_cc_eco`, `nautical_cc_metal`, `nautical_cc_lanes4`, `nautical_cc_1200` or `nautical_cc_tall` for the other GDS), with its window list kept in `runs/drc-windows/3.1` (the grade's in `runs/drc-windows/3.2`) and the coverage of all listed draws |

`SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` passes that option to the
sign-off command. The reference model writes the test cases:
`python3 model/nautical_cc_model.py cases tests/cases/lanes3 --lanes 3`, and
`python3 model/nautical_cc_model.py weights tests/cases/weights/lanes3 --lanes 3`
for the ECO.

Run records are in `runs/`, with one line a run in `runs/table.csv`, and the
sign-off figures of all five databases in `runs/signoff.csv`.
