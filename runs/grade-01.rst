grade-01: the 1,200 MHz grade
==============================

This run took the grade from the synthesis chosen in *speed-01* (SLVT price
0.2, empty timing patch) through the clock tree, routing and the GDS with
``make 1200-gds THREADS=4``, then signed it off with ``make signoff-1200
SIGNOFF_ARGS=--record THREADS=4`` in the working checkout. That gave SIGNOFF
PASS with 29 checks (5 not applicable), and every own check passed. The whole
target took 2,504 s, views and own checks included.

Function
--------

``signoff run signoff/nautical_cc_1200.toml --only
lock,design,bench,coverage,mutants`` passed before the layout. The twelve
bench runs passed at the grade's clock (``+period_ns=0.833``), with an interval
of 16 cycles and a latency of 133. Coverage was 100% of 1,165 lines and 365 of
366 branches (the hold arm of ``cc_select.sv:85``, as in the frozen design).
The mutant check caught 27 of 30 (2 more proved equivalent) and 17 of 20 in
the control logic, the same figures as the frozen draw. The six survivors are
the frozen draw's six at other numbers, and the reasons written in
*mutants-01* and *mutants-02* hold for them unchanged, because the grade's RTL
is the weights RTL and the changed code is the same:

==========  ==============================================  ==============
mutant      change                                          frozen mutant
==========  ==============================================  ==============
12          lane 1 clock gate test pin inverted             12
30          ``u_refine2.bank_masks[119]`` inverted          30
31          ``last_window[1]`` held at 1                    31
97          ``emit`` held at 0 in ``start_tag``             96
100         ``addr_valid`` held at 1                        99
106         lane 1 first read address                       105
==========  ==============================================  ==============

None of the six was simulated again beyond the mutant check itself.

Clock tree and routing
----------------------

The tree was built on the run 3 placement of *speed-01* (+35 ps, no negative
endpoint, worst enable +99.2 ps less the 55 ps estimate). The flow's own timing
read, at SS for setup and FF for hold:

==============================  ===========  ===========  =================
stage                           setup (ps)   hold (ps)    note
==============================  ===========  ===========  =================
placement, ideal clocks         +35          +9 (SS)
tree built, before repair       -145.9       -42.9        one endpoint
tree repaired                   +27.0        +4.8
global route, repaired          +11.8        +10.0        no overflow
detailed route                  +9.3         +4.7         0 violations
==============================  ===========  ===========  =================

Global routing ended with no overflow (the tightest gcell at 101% of what
detailed routing can fill, none above), and detailed routing with 0 violations
and 0 antenna violations after one pass. No ECO stage was needed.

The worst path of the routed design runs from ``line_ready`` to
``u_outq.in_flight[1]``. ``make 1200-risk-report RISK_STAGE=6_final`` read:

=================================  ==========  ============================================================
risk                               slack (ps)  worst path
=================================  ==========  ============================================================
trial read to the packer           +460.5      ``g_trial[2]`` read data to ``u_packer.captured[173]``
L1 read to lane 2                  +500.5      ``g_lmem[1]`` read data to ``g_lane[2].u_lane.word[31]``
lane totals into mode select       +101.6      ``g_lane[2].u_lane.err[1]`` to ``u_select.sel_lane[1]``
lane counter into the sums         +20.8       ``g_lane[2].u_lane.count[7]`` to ``final_sum[40]``
refine squares                     +27.3       ``u_refine1.setup_part[1]`` to ``square_q[28]``
refit products                     +27.4       ``u_refine1.hold_c[1]`` to ``u_solver.product_ac[16]``
``line_ready`` to its registers    +8.7        ``line_ready`` to ``u_outq.in_flight[1]``
``line_ready`` to the line outputs +14.8       ``line_ready`` to ``u_outq.line_valid``
=================================  ==========  ============================================================

``line_ready`` arrives at ``line_valid`` at 1,007.3 ps against a required
1,022.1 ps, with its capture clock at 272.0 ps, so about 235 ps of the 303 ps
budget is used inside the block. The line output data registers sit behind
``clockgate$_5`` to ``clockgate$_10`` (27 or 28 flops each), whose enables
include ``line_ready``. ``make 1200-enable-report`` read the worst of them,
``clockgate$_9``, at +155.7 ps with ideal clocks, +43.5 ps on the built tree,
+24.1 ps at global route and +21.7 ps on the routed database. The gates stand
beside the east pins (``clockgate$_9`` at x = 228.3 um of 236.8 um) and lead
their registers by 59.4 to 82.6 ps (``make 1200-gate-subtree``). The path is
met behind the gates, so the registers stay there. Over all 576 gates the
lead is 49.0 to 82.6 ps with a median of 61.9 ps.

Sign-off
--------

==========================================  ================  ================
figure                                      grade             limit
==========================================  ================  ================
setup at SS, functional                     +11.7 ps          0
hold at FF, functional                      +4.5 ps           0
setup at SS, shift                          +357.9 ps         0
clock skew (sign-off's own figure)          23.7 ps
port registers from the mean arrival        10.6 ps
standard-cell power on the workload         47.7 mW           52.4 mW
  flops, clock tree, logic                  19.5, 11.3, 16.9
register files (estimate)                   79.4 mW
power in all (estimate)                     127.1 mW
static IR drop (estimate)                   1.49% (10.4 mV)   3%
synthesized cells (sign-off count)          108,851           150,000
placed cells                                126,887
standard-cell area                          17,237.8 um2
die                                         37,784.6 um2
wire length                                 667,183 um
DRC                                         0 violations      77 of 384 windows
==========================================  ================  ================

The worst setup path is the one the flow found, from ``line_ready`` to
``u_outq.in_flight[1]``. The worst hold path runs from
``u_packer.q_wdata[10]`` into the queue 0 register file, at FF. Paths through
the register files are estimates, since their view is typical only.

The own checks read: insertion 284.3 ps and skew 25.3 ps at SS over 20,458
clk pins, the 30 register file pins at 254.5 to 275.0 ps (clock report); SLVT
19.3% of 126,887 cells; the floorplan and scan check with every gate's test
pin on ``scan_en``; the shift test through all 9 chains with the resets held
and released; the four-state reset check on the RTL and on the synthesized
netlist; the routed netlist proved equal to the grade's RTL; the source check
(20 RTL and 3 testbench files, 0 differences); and the view check (0 misses).

Against the 2.0 ECO database
----------------------------

The 2.0 ECO figures are those of *signoff-05*.

=========================================  =================  =================
figure                                     2.0 ECO (909 ps)   grade (833 ps)
=========================================  =================  =================
cells synthesized                          103,379            108,851
cells placed                               121,277            126,887
standard-cell area                         16,735 um2         17,238 um2
die                                        233.280 x 157.140  236.790 x 159.570
utilization at the start of placement      53.89%             53.85%
inferred gates, gated flops                565, 12,744        569, 12,822
enable bits on muxes                       222                222
insertion, skew at SS                      280.2 ps, 32.9 ps  284.3 ps, 25.3 ps
setup at SS                                +20.9 ps           +11.7 ps
hold at FF                                 +5.0 ps            +4.5 ps
shift setup at SS                          +274.9 ps          +357.9 ps
power: flops, clock tree, logic            18.1, 10.1, 14.8   19.5, 11.3, 16.9
IR drop                                    1.52%              1.49%
SLVT share                                 24.0%              19.3%
latency, interval (cycles)                 133, 16            133, 16
=========================================  =================  =================

The grade draws 4.7 mW (11%) more in its standard cells than the ECO database,
against 9% more clock. Its IR drop is 0.03 points lower though its register
files draw more; the cause was not analysed.

Not run
-------

The DRC deck checked 77 of the grade's 384 windows in this run. Further draws
are recorded in *drc-04*. Hold at FF has 4.5 ps of margin, close to release
2.0's 4.9 ps.
