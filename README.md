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

The block is routed to GDS, and the whole sign-off has run on it twice
(`runs/signoff-01.rst`), and a third, recorded in `runs/signoff.csv`. It is **not signed
off**: the DRC item stays open, listed in
`signoff/pending`. The RTL is
frozen at ce10e80 (`runs/freeze.rst`).

| target | limit | measured | run |
|---|---|---|---|
| clock, functional, extracted | 909 ps | setup WNS +14.5 ps (SS), hold WNS +5.8 ps (FF) | sign-off, signoff-01 run 2 (28e1c5e) |
| scan shift mode | 10 ns | setup WNS +348.9 ps (SS) | signoff-01 run 2 |
| tile interval | 16 cycles | 16.00 | bench `+test=workload`, signoff-01 run 2 |
| latency, first beat to last line beat | 136 cycles | 133 | bench `+test=workload`, signoff-01 run 2 |
| cells | about 50,000 planned, 100,000 ceiling | 114,890 (synthesis), 126,047 routed | `runs/lanes.rst`, signoff-01 run 2 |
| outline | 1.5:1 | 234.5 x 156.6 um, 1.497 | `runs/freeze.rst` |
| utilization at the start of placement | 54% | 54.15% | signoff-01 run 2 |
| clock insertion, skew | 350 ps, 80 ps | 248.3 ps, 30.9 ps (SS) | `make clock-report`, signoff-01 run 2 |
| static IR drop | 3% | 1.50% | sign-off, signoff-01 run 2 |
| power | none set | 132.9 mW | sign-off, signoff-01 run 2 |
| router violations | 0 | 0 | sign-off, signoff-01 run 2 |
| DRC | clean | 46 M4.S.2 markers, all inside the register file abstract (listed as a tool item) | sign-off, signoff-01 run 2 |
| LVS (traced to pins; no deck for devices) | clean | passed | sign-off, signoff-01 run 2 |
| port buffers | every switching port | passed (electrical, with the scan outputs buffered) | signoff-01 run 3 |

The DRC item is open as a fault of the sign-off command's scope, not of the
layout: every marker lies between two pins of the kit's own register file
abstract, 24 nm apart in its LEF. The router's own check in the flow and the
sign-off routing check, both clean, stand in for spacing to the register
file pins. The details are in `runs/signoff-01.rst`.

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
| `make gds` | clock tree, repair, routing, final views and the GDS |
| `make clock-report` | insertion and skew at every clock pin, at both corners |
| `make signoff` | the GDS, then the whole sign-off and the project's own checks |
| `make views check-views` | hand-off views (abstract, timing models, netlist, parasitics, constraints) and their pin check; written, not yet run |

The reference model writes the test cases:
`python3 model/nautical_cc_model.py cases tests/cases/lanes3 --lanes 3`.

Run records are in `runs/`, with one line a run in `runs/table.csv`.
