# Nautical-CC

Nautical-CC is a 4:1 fixed-ratio multisample color compressor for the write
path of a mobile GPU's system cache. It takes a 4x4-pixel tile at 4x MSAA in
RGBA8 (2,048 bits) at one pixel a cycle and sends one 512-bit line in four
beats, one tile every 16 cycles at 1.1 GHz. Each pixel's samples are folded
into at most two colors, the tile is split into up to four partitions, two
least-squares passes fit the endpoints, and three error lanes try three bit
splits of the line and the best one is sent. It is one flat ASAP7 block with
15 register-file macros at `LANES` = 3.

![Routed and filled layout, frozen database, register files named (make picture at 0eb76d2)](doc/layout_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and what chip integration needs is in
`doc/integration.rst` and `doc/handoff.rst`. The late change, per-channel
error weights, is specified in `doc/eco_weights.rst`. The design review and the
test or run that covers each finding are in `doc/design_review.rst`. The
release notes are in `doc/release.rst`.

## Status

Release 1.0.1 is commit ad083ad. It holds two databases of the block, both
**signed off**: the frozen design (RTL frozen at ce10e80) and the error
weights ECO, made as a scripted stage on the frozen routed database. Neither
layout changed from release 1.0; the hand-off views, the own checks and the
records did (`doc/release.rst`).

From clean clones of ad083ad with empty build folders, `make signoff
SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the frozen database (30
checks) and `make signoff-eco SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
the ECO database (31 checks), and both exited 0 with every own check passed
(`runs/signoff-04.rst`). Their figures are recorded in `runs/signoff.csv`.
Tools and versions are in `tools/README.rst`. The own checks are the scan
shift through every chain, the four-state reset check, the clock report, the
floorplan and SLVT checks, the equivalence of the routed netlist, and for the
ECO the macro places and the two proofs that take the routed netlist to the
patched RTL. The register files are the kit's black boxes with a typical
view only, so figures that rest on them (their paths, power and IR drop) are
estimates.

The LEF abstract and the timing models of both databases are committed in
`views/`, and sign-off holds them to each database. The abstract's outline
is the die, and the models were compared with the routed block port by port
(`doc/handoff.rst`).

The ECO adds 2,049 synthesized cells (94 flops) by connection edits, removes
the 1,019 frozen cells that nothing read any more, and repairs its own logic.
In all 2,916 cells were added, 1,019 removed and none moved or resized: 3,935
against the bound of 5,743, which is 5% of the frozen record's 114,875
synthesized cells. The outline, the pins and the register file places are
unchanged (the `[frozen]` check and `flow/check_macros.py`), and every target
of the frozen design still holds. The ECO's cell changes and the clock
insertion at every register file of both databases are in `doc/handoff.rst`.

| target | limit | frozen | ECO | run |
|---|---|---|---|---|
| clock `clk`, functional, extracted | 909 ps | setup +26.6 ps (SS), hold +6.2 ps (FF) | setup +26.6 ps (SS), hold +6.2 ps (FF) | sign-off, signoff-04 |
| scan shift mode | 10 ns | setup +349.7 ps (SS) | setup +319.9 ps (SS) | sign-off, signoff-04 |
| tile interval | 16 cycles | 16.00 | 16.00 (weighted) | bench `+test=workload`, signoff-04 |
| latency, first beat to last line beat | 136 cycles | 133 | 133 (weighted) | bench `+test=workload`, signoff-04 |
| cells | about 50,000 planned; sign-off accepts synthesized cells up to 1.5 times the `cells` setting of 100,000 | 114,875 synthesized, 125,616 placed | 117,423 synthesized, 127,513 placed | sign-off size and placement checks, signoff-04 |
| ECO cells added, removed or moved | under 5% of 114,875 (5,743) | | 3,935 (2,916 added, 1,019 removed, 0 moved) | sign-off frozen check and goal, signoff-04 |
| outline | 1.5:1, die at most 38,300 um2 | 238.468 x 160.600 um, 38,298 um2 | unchanged | sign-off goals, signoff-04 |
| utilization at the start of placement | 54% | 54.15% | unchanged | `make check-floorplan`, signoff-04 |
| clock insertion, skew (flops and register files) | 350 ps, 80 ps | 246.9 ps, 19.1 ps (SS) | 248.4 ps, 19.2 ps (SS) | `make clock-report` and `make eco-clock-report`, `doc/handoff.rst` |
| SLVT share | 32% | 24.4% | 25.5% | `flow/check_slvt.py`, signoff-04 |
| static IR drop | 3% | 1.50% (10.5 mV) | 1.46% (10.2 mV) | sign-off, signoff-04 (estimate: register file power from the specification) |
| power | none set | 132.9 mW | 129.8 mW | sign-off, signoff-04 (estimate) |
| router violations, DRC, LVS | 0, clean, clean | 0, clean (362 of 408 windows over 24 draws), clean | 0, clean (347 of 408 windows over 18 draws), clean | sign-off, `runs/signoff-04.rst`, `runs/drc-01.rst` |
| mutants caught, all and control logic | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | sign-off, signoff-04; survivors in `runs/mutants-02.rst` |
| coverage, lines and branches | 90%, 90% | 100%, 99.7% | 100%, 99.7% | sign-off, signoff-04 |

## What is open

- DRC: the deck checks 82 of the die's 408 windows a run, drawn by seed.
  Twenty-four clean draws on the frozen GDS have checked 362 windows and
  eighteen on the ECO's 347 (`runs/drc-01.rst`). The other 46 and 61 windows
  are unchecked.
- The timing models differ from the routed block by more than 1 ps in three
  places, each traced and listed in `doc/handoff.rst` (section Timing models
  against the block): the reset inputs' checks (the block's
  `-ignore_clock_latency` bound), the `clk` driving cell on a lumped pin
  (up to 2.5 ps), and the long `tile_addr` wires at a 40 ps input transition
  (up to 2.4 ps). The TT models and the shift mode were not compared.
- Mutants: 27 of 30 and 17 of 20 are caught in both designs (bars 26 and
  14). Six survivors of the frozen draw stay with written reasons in
  `runs/mutants-02.rst`, among them mutant 12 (a lane's clock gate always
  open), which no port shows: the bench may not look inside the design, so
  no simulation checks that a gated clock stops.
- The register files have a typical view only, and their inside is a black
  box: paths through them, power and IR drop are estimates.
- The ECO testbench draws random weights only as case configurations scaled
  by a common factor, or with one lane enabled, and no case tells a 27-bit
  total from a 28-bit one.
- The abstract's `ORIGIN` and `FOREIGN` statements place the die's corner,
  which lies at (0.052, 0.160) in the DEF; a reader that ignores them would
  place the block 52 and 160 nm off (`doc/handoff.rst`, section Origin).
- The cell count is 2.3 times the plan's estimate of 50,000 (`LANES` = 3 is
  the value nearest it, `runs/lanes.rst`); the sign-off size check accepts it.

## Building

You need the machine's synthesis, place-and-route, simulation and equivalence
tools (named with their versions in `tools/README.rst`), Verilator, OpenROAD,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a scratch folder if you want the results outside the
checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the function sign-off checks of both designs, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `bash tests/run_bench.sh` | the twelve testbench runs in Verilator and the workload in the four-state simulator |
| `bash tests/run_xcheck.sh` | the four-state reset check |
| `make synth` | synthesis at `LANES` = 3 |
| `make place` | floorplan, power grid, placement, scan stitching and placed timing in both modes |
| `make ci-flow` | placement with the constraint, macro, supply, floorplan, scan and SLVT checks |
| `make equiv-place` | the placed, stitched netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make gds` | clock tree, repair, routing, final views and the GDS |
| `make picture` | the placed and the routed layout pictures |
| `make clock-report` | insertion and skew at every clock pin, at both corners |
| `make signoff` | the frozen GDS, then its whole sign-off and the project's own checks |
| `make views check-views` | hand-off views of the frozen database and their check (pins, outline, origin) |
| `make update-views` | the abstract and timing models copied into `views/frozen`, which sign-off holds to the database |
| `make compare-models` | the timing models against the routed block, port by port at SS and FF |
| `make eco-rtl` | the ECO's RTL and testbench, patched from `eco/` into `build/eco` |
| `make eco-gds` | the ECO stages on the frozen routed database, and their GDS |
| `make signoff-eco` | the ECO GDS, then its whole sign-off and its own checks |
| `make views-eco check-views-eco` | hand-off views of the ECO database and their check |
| `make equiv-eco-logic equiv-eco-final` | the joined netlist against the patched RTL, and the routed ECO netlist against the joined netlist |

`SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` passes that option to the
sign-off command. The reference model writes the test cases:
`python3 model/nautical_cc_model.py cases tests/cases/lanes3 --lanes 3`, and
`python3 model/nautical_cc_model.py weights tests/cases/weights/lanes3 --lanes 3`
for the ECO.

Run records are in `runs/`, with one line a run in `runs/table.csv`, and the
sign-off figures of both databases in `runs/signoff.csv`.
