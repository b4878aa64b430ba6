# Nautical-CC

Nautical-CC is a 4:1 fixed-ratio multisample color compressor for the write
path of a mobile GPU's system cache. It takes a 4x4-pixel tile at 4x MSAA in
RGBA8 (2,048 bits) at one pixel a cycle and sends one 512-bit line in four
beats, one tile every 16 cycles at 1.1 GHz. Each pixel's samples are folded
into at most two colors, the tile is split into up to four partitions, two
least-squares passes fit the endpoints, and three error lanes try three bit
splits of the line and the best one is sent. It is one flat ASAP7 block with
15 register-file macros at `LANES` = 3.

![Placed layout, LANES = 3](doc/layout_placed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and what chip integration needs is in
`doc/integration.rst`. The design review and the test or run that covers each
finding are in `doc/design_review.rst`.

## Status

The block is placed and its constraints pass the early sign-off check. It has
no clock tree, routing or GDS yet, so it is **not signed off**. Open items are
listed in `signoff/pending`.

| target | limit | measured | run |
|---|---|---|---|
| clock | 909 ps | placed WNS +41 ps, ideal clocks, slow corner | place-04 (49b6f5f) |
| scan shift mode | 10 ns | placed setup met | place-04 |
| tile interval | 16 cycles | 16.00 | bench `+test=workload` (1a359d2) |
| latency, first beat to last line beat | 136 cycles | 133 | bench `+test=workload` |
| cells | about 50,000 planned, 100,000 ceiling | 115,198 (synthesis) | `runs/lanes.rst` |
| outline | 1.5:1 | 234.8 x 157.1 um, 1.494 | place-04 |
| utilization at the start of placement | 54% | 54.14% | place-04 |
| SLVT share | at most 32% | 25.5% of standard cells | place-04 |
| clock insertion, skew | 350 ps, 80 ps | not built yet | |
| setup and hold, SS and FF, extracted | 0 ps | not routed yet | |
| static IR drop | 3% | not run yet | |
| DRC, LVS | clean | no GDS yet | |

The cell count is 2.3 times the plan's estimate of 50,000. `LANES` = 3 is the
value nearest 50,000 of the three counted (`runs/lanes.rst`), and each lane
adds about 19,000 cells.

## Building

You need the machine's synthesis, place-and-route, simulation and equivalence
tools (named with their versions in `tools/README.rst`), Verilator, OpenROAD,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.
Make `build/` a link to a scratch folder if you want the results outside the
checkout.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: the function sign-off checks, the flow through placement with its checks, equivalence of the placed netlist, and the early sign-off |
| `bash tests/run_bench.sh` | the twelve testbench runs in Verilator and the workload in the four-state simulator |
| `bash tests/run_xcheck.sh` | the four-state reset check |
| `make synth` | synthesis at `LANES` = 3 |
| `make place` | floorplan, power grid, placement, scan stitching and placed timing in both modes |
| `make ci-flow` | placement with the constraint, macro, supply, floorplan, scan and SLVT checks |
| `make equiv-place` | the placed, stitched netlist against the RTL |
| `make early` | `signoff run --early` on the placed DEF |
| `make picture` | the layout picture |

The reference model writes the test cases:
`python3 model/nautical_cc_model.py cases tests/cases/lanes3 --lanes 3`.

Run records are in `runs/`, with one line a run in `runs/table.csv`.
