tall-02: the tall outline's layout and sign-off
================================================

This run took the tall outline from the placement of *tall-01* through the
clock tree, routing and the GDS, and signed it off with ``make signoff-tall
SIGNOFF_ARGS=--record THREADS=4`` in the working checkout. It took three
layouts and two whole runs. The first whole run passed and showed a static
drop of 2.32% at an outer register file of the east column. The grid was
mended for that cause, and the second layout then showed 1.1 ps of hold at
FF, which a hold repair on the extracted routes mended. The second whole run
failed only its ``rebuilt`` check, because the committed views were those of
the first layout. They were replaced, and ``--only rebuilt`` then passed.

Function
--------

``signoff run signoff/nautical_cc_tall.toml --only
lock,design,bench,coverage,mutants`` passed before the layout: the twelve
bench runs with an interval of 16 cycles and a latency of 133, 100% of 1,165
lines and 365 of 366 branches (the hold arm of ``cc_select.sv:85``), and
mutants 27 of 30 (2 more proved equivalent) and 17 of 20 in the control
logic. The six survivors are the grade's six at the same numbers (12, 30, 31,
97, 100 and 106), with the same changes, because the RTL is the same weights
RTL. The reasons written in *mutants-01* and *mutants-02* hold for them
unchanged. None was simulated again beyond the mutant check itself.

First whole run
---------------

On the first routed database (setup +10.6 ps at SS and hold +6.0 ps at FF in
the flow) the whole run gave SIGNOFF PASS with 29 checks: setup +17.0 ps,
hold +6.1 ps, 43.7 mW of cell power. The own checks of the database passed,
and those of the tall outline failed only through a quoting fault in
``flow/tall.mk``, which split the view check's edge list into five commands.
The edges now come from the floorplan style in ``flow/views.mk``, and the
view check passed.

The static drop read::

   drop/VDD  2.0331 % (at most 3), 14.2 mV at g_lmem[0].u_lmem.g_macro.u_macro (151.324, 147.216)
   drop/VSS  2.3207 % (at most 3), 16.2 mV at g_lmem[0].u_lmem.g_macro.u_macro (151.324, 147.216)

L0 is the outer macro of the east column's second pair (147.144 to
155.504 um). The M7 and M9 straps start 4 um from the core's west edge at a
pitch of 10.8 um, which on the tall core put the last VSS straps of both
layers at 146.452 um, west of the east column's outer macros, and the last
VDD M7 strap on their west edge. Starting the straps at 5 um puts the first
and last straps of both nets over the outer macros of both columns. The rows
keep 4 um, so that the released databases rebuild exactly.

Second layout
-------------

Placement and the tree were the same as before. The routes changed with the
straps, and detailed routing left hold at +2.3 ps at FF in the flow. Sign-off
(``--only ir,slack``) read:

=================  ===============  ===============
figure             first layout     second layout
=================  ===============  ===============
static drop, VSS   2.32% (16.2 mV)  1.83% (12.8 mV)
static drop, VDD   2.03%            1.70%
setup at SS        +17.0 ps         +25.4 ps
hold at FF         +6.1 ps          +1.1 ps
=================  ===============  ===============

The worst hold path ran from ``u_ingest.raw_wdata[89]`` into raw 3. Flat
timing at the chip can take 4 to 6 ps from hold inside a block, so the flow
now repairs hold on the extracted routes when it falls below the 5 ps hold
margin, for the columns. The released databases keep their repair trigger
(below 0 ps). The repair added 2,114 hold buffers and routed them clean:

::

   Detailed route: func_fast  setup WNS   180.7 TNS       0.0, hold WNS     2.3 TNS       0.0 ps
   Detailed route after hold repair: func_fast  setup WNS   180.7 TNS       0.0, hold WNS     9.3 TNS       0.0 ps
   Detailed route: 0 violations left, listed in reports/route_drc.rpt
   Detailed route: 0 antenna violations

==============================  ===========  ===========  =================
stage (flow, final layout)      setup (ps)   hold (ps)    note
==============================  ===========  ===========  =================
placement, ideal clocks         +44.6        +9 (SS)
tree repaired                   +17.7        +5.1
global route, repaired          +10.8        +10.0        8 edges, 1 track
detailed route                  +12.7        +2.3         0 violations
hold repair on the routes       +12.7        +9.3         0 violations
==============================  ===========  ===========  =================

Global routing left one track of overflow against the derated capacity on 8
gcell edges (6 after its repair), each with free tracks.

Second whole run
----------------

The second whole run passed 28 checks and failed one::

   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail views/tall/nautical_cc_tall.lef: differs from build/tall/views/nautical_cc_tall.lef
   SIGNOFF FAIL nautical_cc_tall (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The committed abstract and models were those of the first layout. ``make
tall-update-views`` replaced them, and ``signoff run ... --only rebuilt``
then passed 4 of 4. Every own check passed in that run: the four-state reset
check on the RTL and on the synthesized netlist, the shift test through all 9
chains with the resets held and released, the clock report, the floorplan and
scan check, the SLVT share, the routed netlist's equivalence with the RTL, the
source check (20 RTL and 3 testbench files, 0 differences) and the view check
(0 misses, 165 pins north, 165 south, 97 west). The whole signed-off run is
the release run from a clean clone (*signoff-08*).

=========================================  ==================  ================
figure                                     value               limit
=========================================  ==================  ================
setup at SS, functional (909 ps)           +26.1 ps
hold at FF, functional                     +9.0 ps
setup at SS, shift                         +470.3 ps
clk insertion, skew at SS (all pins)       275.7 ps, 22.3 ps   350 ps, 80 ps
port registers against the mean arrival    8.1 ps
standard-cell power                        43.9 mW             48.0 mW
flops, clock tree, logic (mW)              18.0, 10.7, 15.2
power in all (estimate)                    117.3 mW
static IR drop (estimate)                  1.83% (12.8 mV)     3%
SLVT share                                 22.7%               32%
synthesized cells (sign-off count)         103,379             150,000
placed cells                               124,173
standard-cell area                         16,938 um2
die                                        36,971 um2
wire length                                719,280 um
router violations, DRC                     0, clean            77 of 384 windows
=========================================  ==================  ================

The worst setup path runs inside refinement pass 2, from
``u_refine2.square_q[17]`` to ``length_table[52]``. ``make tall-risk-report
RISK_STAGE=6_final`` read, at SS:

==================================  ===========
risk                                slack (ps)
==================================  ===========
trial read to the packer            +527.2
L0 read to lanes 0 and 1            +568.0
L1 read to lane 2                   +575.4
lane totals into mode select        +120.9
lane counter into the sums          +27.3
refine squares                      +37.4
refit products                      +20.5
``line_ready`` to its registers     +24.9
``line_ready`` to the line outputs  +140.7
==================================  ===========

The clock report reads 20,458 clk pins, the 30 register file pins at 247.4
to 267.0 ps at SS, the corner macros raw 1 264.4 ps, raw 2 251.3 ps, queue 1
253.3 ps and queue 2 255.8 ps. On the built tree the worst inferred enable
kept +16.4 ps before routing and +31.5 ps on the routed database (``make
tall-enable-report``), and the inferred gates lead their registers by 50.4 to
97.1 ps (``make tall-gate-subtree``).

Against the 2.0 ECO database
----------------------------

The 2.0 ECO figures are those of *signoff-05* and the pins those of its DEF.

=========================================  ======================  ======================
figure                                     2.0 ECO                 tall outline
=========================================  ======================  ======================
cells synthesized                          103,379                 103,379
cells placed                               121,277                 124,173
standard-cell area                         16,735 um2              16,938 um2
die                                        233.280 x 157.140 um    157.572 x 234.630 um
utilization at the start of placement      53.89%                  53.77%
tile port pins                             west, M4, 76.7 um,      north, M5, 90.9 um,
                                           0.432 to 0.480 um       0.528 to 0.576 um
line port pins                             east, M4, 87.7 um,      south, M5, 90.9 um,
                                           0.528 to 0.576 um       0.528 to 0.576 um
register port, scan, resets, clocks        south, M5, 35.9 um,     west, M4, 19.2 um,
                                           0.192 um                0.192 um
wire length                                674,154 um              719,280 um
inferred gates, gated flops                565, 12,744             569, 12,822
enable bits on muxes                       222                     222
insertion, skew at SS                      280.2 ps, 32.9 ps       275.7 ps, 22.3 ps
corner macros at SS                                                251.3 to 264.4 ps
setup at SS                                +20.9 ps                +26.1 ps
hold at FF                                 +5.0 ps                 +9.0 ps
shift setup at SS                          +274.9 ps               +470.3 ps
power: flops, clock tree, logic            18.1, 10.1, 14.8 mW     18.0, 10.7, 15.2 mW
IR drop                                    1.52%                   1.83%
SLVT share                                 24.0%                   22.7%
latency, interval (cycles)                 133, 16                 133, 16
=========================================  ======================  ======================

The tall outline needs 7% more wire than the rows, because read data and the
band's traffic travel the long axis. Its clock power is 0.6 mW higher and its
hold buffers add 2,114 cells. The span of the west pins is their count at
0.192 um, where the 2.0 south edge skips a macro.

Models and DRC
--------------

``make tall-compare-models`` on the final views passed all eighteen
comparisons (SS, TT and FF, both modes) within release 2.0's bounds. The
reset inputs differ by up to 211.5 ps on clk (bound 230 ps) and 78.1 ps on
cfg_clk (90 ps), and the clock driver by up to 1.6 ps (3 ps). The sign-off
run's DRC draw checked 77 of the 384 windows and was clean. Further draws are
in *drc-05*.

Not run
-------

The first layout's figures rest on sign-off's figures of that run, which the
second layout replaced. IR drop and the register files' paths are estimates,
since the register files have a typical view only.
