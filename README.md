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

![Routed and filled layout, release 2.0 frozen database, register files named (make picture at 6f4992c)](doc/layout_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and what chip integration needs is in
`doc/integration.rst` and `doc/handoff.rst`. The late change, per-channel
error weights, is specified in `doc/eco_weights.rst`. The design review and the
test or run that covers each finding are in `doc/design_review.rst`. The
release notes are in `doc/release.rst`.

## Status

Release 2.4 is commit 75fcee8. It changes no database: the netlists and
routed DEFs of all five equal their release sums. It adds scan shift timing
models (SS, TT and FF) for every database, committed in `views/` beside the
functional models and compared with each routed block in shift mode, every
scan port included (`runs/models-03.rst`); `doc/handoff.rst` gives which
model serves which mode and corner. The tall outline's locked limits now hold
its die goal (at most 37,000 um2, 36,971 um2 measured), and the
specification's tall outline section gives where placement put each unit.
More DRC draws checked 346 of the frozen GDS's 384 windows and 345 of the ECO
GDS's, with no marker (`runs/drc-06.rst`); the rest stay open below. From
clean clones of 75fcee8, `make signoff`, `make signoff-eco`, `make
signoff-lanes4`, `make signoff-1200` and `make signoff-tall` with
`SIGNOFF_ARGS=--release` gave SIGNOFF PASS with 30, 31, 30, 30 and 30
checks, the tall outline's die goal included, every own check passed and all
exited 0, and `make check-release-2.0` to `check-release-2.3` exited 0 in
their clones and on the working build (`runs/signoff-09.rst`). `.ci/run` passed its 21 steps in 933 s from a clean clone of
75fcee8 with an empty home folder.

Release 2.3 is commit 9159b33. It adds the tall outline `nautical_cc_tall`
as a fifth database, for a slot between the GPU L2 to the north and the
system-cache slice to the south. It is `rtl/` with the error weights patch at
`LANES` = 3, built by the same flow in `build/tall` (`make tall-gds`) with
the register files in two columns flush with the west and east core edges,
on an outline of 157.572 x 234.630 um, with the tile port on the north edge,
the line port on the south edge and the register port, scan, resets and
clocks on the west edge. The same floorplan script builds rows or columns
from the same queries (`FLOORPLAN_STYLE`). It is **signed off**: from a clean
clone of 9159b33, `make signoff-tall SIGNOFF_ARGS=--release` gave SIGNOFF
PASS and every own check passed (`runs/signoff-08.rst`); its layout runs are
in `runs/tall-01.rst` and `runs/tall-02.rst`. Releases 2.0, 2.1 and 2.2 are
unchanged: their netlists and routed DEFs equal their release sums
(`make check-release-2.0`, `check-release-2.1`, `check-release-2.2`), and
from clean clones of 9159b33 their sign-off runs with `--release` passed
(`runs/signoff-08.rst`). `.ci/run` passed its 21 steps in 942 s from a
clean clone of 9159b33 with an empty home folder. The tall outline is not a
drop-in replacement for any earlier block (`doc/integration.rst`).

Release 2.2 is commit 4c1c31f. It adds the 1,200 MHz speed grade
`nautical_cc_1200` as a fourth database, for half of an LPDDR5X-9600 x64
channel with eight instances. The grade is `rtl/` with the error weights
patch at `LANES` = 3 and an empty timing patch, built by the same flow in
`build/1200` (`make 1200-gds`) with its own 833 ps constraints, on its own
outline of 236.790 x 159.570 um, with hand-off views under its own cell name.
Synthesis for 833 ps, with SLVT cells priced higher to keep their share at
20%, closed the clock with no RTL change (`runs/speed-01.rst`). It is
**signed off**: a whole run with `--record` gave SIGNOFF PASS with 29 checks
and every own check passed (`runs/grade-01.rst`). From clean clones of
4c1c31f with empty build folders, `make signoff-1200`, `make signoff`,
`make signoff-eco` and `make signoff-lanes4` with `SIGNOFF_ARGS=--release`
gave SIGNOFF PASS with 30, 30, 31 and 30 checks, every own check passed and
all four exited 0, and `make check-release-2.0` and `make check-release-2.1`
found the 2.0 and 2.1 netlists and routed DEFs equal to their releases'
(`runs/signoff-07.rst`).
It is not a drop-in replacement for the 2.0 block (`doc/integration.rst`).

Release 2.1 is commit 5364d69. It adds the four-lane derivative
`nautical_cc_lanes4` as a third database beside release 2.0's two, which it
leaves unchanged. The derivative is `rtl/` with the error weights patch at
`LANES` = 4, built by the same flow in `build/lanes4` (`make lanes4-gds`), on
its own outline of 250.992 x 169.020 um, with hand-off views under its own
cell name. It is **signed off**: a whole run with `--record` gave SIGNOFF
PASS with 29 checks and every own check passed (`runs/lanes4-01.rst`). From
clean clones of 5364d69 with empty build folders, `make signoff-lanes4`,
`make signoff` and `make signoff-eco` with `SIGNOFF_ARGS=--release` gave
SIGNOFF PASS with 30, 30 and 31 checks, every own check passed and all three
exited 0, and `make check-release-2.0` found the 2.0 netlists and routed DEFs
equal to release 2.0's (`runs/signoff-06.rst`).
It is not a drop-in replacement for the 2.0 block (`doc/integration.rst`).
Release 2.0's frozen and ECO databases stay the acceptance deliverables.

Release 2.0 is commit 6f4992c. It holds two databases of the block, both
**signed off**: the frozen design (RTL frozen at ce10e80) and the error
weights ECO, made as a scripted stage on the frozen routed database. Release
2.0 infers clock gates in synthesis for the registers that release 1.0.1 held
through feedback muxes, which takes the standard-cell power from 58.1 to
44.0 mW and the die from 38,298 to 36,658 um2. The abstract changed, so the
block is not a drop-in replacement for 1.0.1 in a chip layout
(`doc/integration.rst`). Release 1.0.1 stays buildable at commit ad083ad
(`doc/release.rst`).

Both databases gave SIGNOFF PASS in whole sign-off runs with `--record`
(frozen 29 checks, ECO 30; `runs/signoff-05.rst`), and their figures are in
`runs/signoff.csv`. From clean clones of 6f4992c with empty build folders,
`make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the frozen
database (30 checks) and `make signoff-eco SIGNOFF_ARGS=--release` gave
SIGNOFF PASS for the ECO database (31 checks), and both exited 0 with every
own check passed (`runs/signoff-05.rst`). Tools and versions are in `tools/README.rst`. The own
checks are the scan shift through every chain with the resets held and
released, the four-state reset check on the RTL and on the synthesized
netlist, the clock report, the floorplan and SLVT checks (every clock gate's
test pin on `scan_en` among them), the equivalence of the routed netlist,
and for the ECO the macro places and the proofs that take the routed netlist
to the patched RTL. The register files are the kit's black boxes with a
typical view only, so figures that rest on them (their paths, power and IR
drop) are estimates.

The LEF abstract and the timing models of both databases are committed in
`views/`, and sign-off holds them to each database. The abstract's outline
is the die, with its corner at the origin, and the models were compared with
the routed block port by port (`doc/handoff.rst`).

The ECO adds its 2,049 synthesized cells (94 flops) by connection edits,
removes the 827 frozen cells that nothing read any more, and repairs its own
logic. Its clocks come from nets that no inferred gate stops. In all 2,902
cells were added, 827 removed and none moved or resized: 3,729 against the
bound of 5,124, under 5% of the frozen record's 102,500 synthesized cells.
The outline, the pins and the register file places are unchanged, and every
target of the frozen design still holds. The ECO's cell changes and the clock
insertion at every register file of both databases are in `doc/handoff.rst`.

| target | limit | frozen | ECO | four-lane derivative | 1,200 MHz grade | tall outline | run |
|---|---|---|---|---|---|---|---|
| clock `clk`, functional, extracted | 909 ps (grade 833 ps) | setup +32.8 ps (SS), hold +4.9 ps (FF) | setup +20.9 ps (SS), hold +5.0 ps (FF) | setup +29.9 ps (SS), hold +2.4 ps (FF) | setup +11.7 ps (SS), hold +4.5 ps (FF) at 833 ps | setup +26.1 ps (SS), hold +9.0 ps (FF) | sign-off, signoff-05, lanes4-01, grade-01, tall-02 |
| scan shift mode | 10 ns | setup +494.1 ps (SS) | setup +274.9 ps (SS) | setup +397.3 ps (SS) | setup +357.9 ps (SS) | setup +470.3 ps (SS) | sign-off, signoff-05, lanes4-01, grade-01, tall-02 |
| tile interval | 16 cycles | 16.00 | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | 16.00 (weighted) | bench `+test=workload`, signoff-05, lanes4-01, grade-01, tall-02 |
| latency, first beat to last line beat | 136 cycles | 133 | 133 (weighted) | 133 (weighted) | 133 (weighted) | 133 (weighted) | bench `+test=workload`, signoff-05, lanes4-01, grade-01, tall-02 |
| standard-cell power on the workload (flops, clock tree, logic) | 48.0 mW (derivative 57.0 mW, grade 52.4 mW) | 44.0 mW (18.6, 10.4, 15.0) | 43.0 mW (18.1, 10.1, 14.8) | 50.7 mW (21.4, 11.6, 17.7) | 47.7 mW (19.5, 11.3, 16.9) | 43.9 mW (18.0, 10.7, 15.2) | sign-off goal, signoff-05, `runs/power-01.rst`, lanes4-01, grade-01, tall-02 |
| cells | about 50,000 planned; sign-off accepts synthesized cells up to 1.5 times the `cells` setting of 100,000 | 102,500 synthesized, 119,202 placed | 103,379 synthesized, 121,277 placed | 122,031 synthesized, 141,252 placed | 108,851 synthesized, 126,887 placed | 103,379 synthesized, 124,173 placed | sign-off size and placement checks, signoff-05, lanes4-01, grade-01, tall-02 |
| clock gates | full clock gating | 41 in the RTL and 565 inferred, 12,744 of 20,408 flops behind an inferred gate | the same | 44 in the RTL and 629 inferred, 14,282 of 23,703 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,502 flops behind an inferred gate | 41 in the RTL and 569 inferred, 12,822 of 20,502 flops behind an inferred gate | synthesis, `runs/gating-01.rst`, lanes4-01, grade-01, tall-02 |
| ECO cells added, removed or moved | under 5% of 102,500 (5,124) | | 3,729 (2,902 added, 827 removed, 0 moved) | not an ECO | not an ECO | not an ECO | sign-off frozen check and goal, signoff-05 |
| outline | 1.5:1 (tall outline 1:1.5), 54% at the start of placement (2.0: die at most 38,300 um2; derivative 42,450 um2; grade 37,800 um2) | 233.280 x 157.140 um from the origin, 36,658 um2, 53.89% | unchanged | 250.992 x 169.020 um from the origin, 42,423 um2, 53.87% | 236.790 x 159.570 um from the origin, 37,785 um2, 53.85% | 157.572 x 234.630 um from the origin (1:1.5), 36,971 um2, 53.77% | sign-off goals, `make check-floorplan`, signoff-05, lanes4-01, grade-01, tall-02 |
| clock insertion, skew (flops and register files) | 350 ps, 80 ps | 275.0 ps, 28.5 ps (SS) | 280.2 ps, 32.9 ps (SS) | 292.5 ps, 28.3 ps (SS) | 284.3 ps, 25.3 ps (SS) | 275.7 ps, 22.3 ps (SS) | `make clock-report`, `make eco-clock-report`, `make lanes4-clock-report`, `doc/handoff.rst`, `make 1200-clock-report`, `make tall-clock-report` |
| SLVT share | 32% | 22.9% | 24.0% | 24.8% | 19.3% | 22.7% | `flow/check_slvt.py`, signoff-05, lanes4-01, grade-01, tall-02 |
| static IR drop | 3% | 1.56% (10.9 mV) | 1.52% (10.7 mV) | 1.57% (11.0 mV) | 1.49% (10.4 mV) | 1.83% (12.8 mV) | sign-off, signoff-05, lanes4-01 (estimate: register file power from the specification), grade-01, tall-02 |
| power in all | none set | 118.7 mW | 116.2 mW | 127.4 mW | 127.1 mW | 117.3 mW | sign-off, signoff-05, lanes4-01 (estimate), grade-01, tall-02 |
| router violations, DRC, LVS | 0, clean, clean | 0, clean (346 of 384 windows over 33 draws), clean | 0, clean (345 of 384 windows over 38 draws), clean | 0, clean (353 of 442 windows over 11 draws), clean | 0, clean (287 of 384 windows over 9 draws), clean | 0, clean (293 of 384 windows over 10 draws), clean | sign-off, `runs/drc-04.rst`, `runs/drc-05.rst`, `runs/drc-06.rst` |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 18 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off; survivors in `runs/mutants-02.rst` and `runs/lanes4-01.rst`, `runs/grade-01.rst`, `runs/tall-02.rst` |
| coverage, lines and branches | 90%, 90% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | 100%, 99.7% | sign-off, signoff-05, lanes4-01, grade-01, tall-02 |

## What is open

- DRC: the deck checks 77 of a 2.0-size die's 384 windows a run, and 89 of
  the derivative's 442, drawn by seed, and it draws the windows over the
  register-file rows and at the die's corners less often. Clean draws with
  committed window lists have checked 346 of the frozen GDS's 384 windows
  (33 draws) and 345 of the ECO GDS's (38 draws), 293 of the tall outline's
  (10 draws), 287 of the grade's (9 draws) and 353 of the derivative's 442
  (11 draws). Unchecked: 38 frozen, 39 ECO, 91 tall, 97 grade and 89
  derivative windows, listed by row and column in `runs/drc-06.rst`. No draw
  has reported a marker.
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
|---|---|
| `bash .ci/run` | the test command: the function sign-off checks of the frozen design, the ECO, the derivative, the grade and the tall outline, and for the frozen design, the derivative, the grade and the tall outline the flow through placement with its checks, equivalence of the placed netlist and the early sign-off |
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
| `make check-release-2.0` | release 2.0's netlists and routed DEFs against their release checksums (`runs/release-2.0.sha256`) |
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
