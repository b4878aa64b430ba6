speed-01: the 1,200 MHz grade's first placement
================================================

The grade's source is ``rtl/`` (ce10e80) with the weights patch at
``LANES`` = 3 and an empty timing patch, so this run is the work list that
the timing changes were to come from. Synthesis read the grade's functional
SDC (``clk`` at 833 ps) with release 2.0's clock gate rules (8 to 32 flops a
gate) and enable estimate (55 ps). The design was placed and timed with
``make 1200-place THREADS=4`` at SS with scan flops, clock gates, 5% OCV, the
register files' 10% derate and 30 ps of setup uncertainty, on ideal clocks
with placement wires.

Results
-------

Run 1 kept the synthesis' own price of SLVT cells. Runs 2 to 4 priced them
higher (``leak_price`` 0.1, 0.2 and 0.4, see ``tools/README.rst``) and were
otherwise the same. Each was placed in a folder of its own.

=========================================  ==========  ==========  ==========  ==========
figure                                     run 1       run 2       run 3       run 4
=========================================  ==========  ==========  ==========  ==========
SLVT price                                 0.04        0.1         0.2         0.4
synthesized cells                          106,326     107,945     108,866     109,702
synthesized area, um2                      17,480.7    17,627.3    17,719.0    17,816.1
synthesis estimate at 833 ps, ps           -1          +4          +7          +2
placed cells                               110,695     112,563     113,267     113,426
SLVT share of placed cells                 33.2%       25.1%       20.1%       14.9%
placed setup at SS, ps                     +25         +32         +35         +34
failing setup endpoints                    0           0           0           0
endpoints under +50 ps                     307         not listed  156         not listed
worst inferred gate enable, ideal, ps      155.7       not listed  154.2       not listed
the same less the 55 ps estimate, ps       100.7       not listed  99.2        not listed
placed hold at SS, ideal clocks, ps        +9          +9          +9          +9
=========================================  ==========  ==========  ==========  ==========

Run 1 missed no endpoint. It missed the SLVT bound: 36,727 of its 110,695
placed cells (33.2%) were SLVT against 32%. Synthesis had mapped 37.5% of
its cells to SLVT to meet 833 ps.
Pricing SLVT cells at 0.2 halved the excess share and gave the best placed
setup of the four, for 1.4% more synthesized area, so run 3 is the grade's
synthesis. Run 4 cut SLVT further with no gain in slack.

Worst twenty paths of run 1
---------------------------

Depth counts the cells after the launch register, launch is its clock to
output, and logic and wire are sums of cell and net delays (ps). Register
names are shown without their cell suffix.

==  =====  =====  ======  =====  ====  ===================================================  ============================================
#   slack  depth  launch  logic  wire  start                                                end
==  =====  =====  ======  =====  ====  ===================================================  ============================================
1   25     21     59      684    2     ``g_lane[1].u_lane.g_color[1].u_color.delta[0]``     ``g_lane[1].u_lane.square[79]``
2   27     19     86      655    2     ``u_refine1.hold_c[0]``                              ``u_refine1.u_solver.product_ac[16]``
3   28     17     69      667    1     ``u_cluster.b_sample[32]``                           ``u_cluster.e_triple[8]``
4   31     21     54      674    11    ``g_lane[2].u_lane.count[3]``                        ``g_lane[2].u_lane.final_sum[87]``
5   31     22     59      671    4     ``u_cluster.e_mask[1]``                              ``u_cluster.r1_wdata[53]``
6   32     26     62      664    8     ``u_refine1.setup_bank``                             ``u_refine1.square_q[14]``
7   32     19     52      686    5     ``g_lane[2].u_lane.count[0]``                        ``g_lane[2].u_lane.channel_sum[63]``
8   32     18     73      659    1     ``g_lane[0].u_lane.g_color[1].u_color.offset[0]``    ``g_lane[0].u_lane.square[206]``
9   33     22     59      673    6     ``u_cluster.e_mask[1]``                              ``u_cluster.r1_wdata[18]``
10  33     17     69      662    1     ``u_cluster.b_sample[32]``                           ``u_cluster.e_triple[9]``
11  34     18     73      662    1     ``g_lane[0].u_lane.g_color[1].u_color.offset[0]``    ``g_lane[0].u_lane.square[143]``
12  34     18     82      651    2     ``g_lane[2].u_lane.g_color[1].u_color.delta[27]``    ``g_lane[2].u_lane.square[255]``
13  34     21     62      673    2     ``g_lane[0].u_lane.g_color[0].u_color.offset[9]``    ``g_lane[0].u_lane.square[95]``
14  35     21     55      679    1     ``g_lane[2].u_lane.g_color[1].u_color.delta[18]``    ``g_lane[2].u_lane.square[111]``
15  35     17     73      655    3     ``g_lane[2].u_lane.square[81]``                      ``g_lane[2].u_lane.channel_sum[43]``
16  35     17     104     625    2     ``u_cluster.b_sample[42]``                           ``u_cluster.e_triple[18]``
17  35     22     59      671    7     ``u_cluster.e_mask[1]``                              ``u_cluster.r1_wdata[50]``
18  35     23     75      652    3     ``u_seed.max_value[1][8]``                           ``u_seed.a_spread[38]``
19  36     21     54      670    11    ``g_lane[2].u_lane.count[3]``                        ``g_lane[2].u_lane.final_sum[83]``
20  36     26     63      662    6     ``u_refine2.setup_part[0]``                          ``u_refine2.square_q[46]``
==  =====  =====  ======  =====  ====  ===================================================  ============================================

Endpoints under +50 ps
----------------------

Nothing failed, so the endpoints within 50 ps of the clock stand in for the
failing ones. Depth is counted as above.

===================  ======  ======     ===============  ======  ======
unit                 run 1   run 3      depth, cells     run 1   run 3
===================  ======  ======     ===============  ======  ======
``g_lane[2].u_lane`` 70      36         10 to 14         0       3
``g_lane[0].u_lane`` 58      25         15 to 19         74      19
``u_refine2``        57      25         20 to 24         163     119
``g_lane[1].u_lane`` 50      27         25 to 29         70      15
``u_cluster``        37      17
``u_refine1``        25      26
``u_seed``           10      0
===================  ======  ======     ===============  ======  ======

Diagnosis
---------

Every path of the list is a register-to-register path inside one unit, with
1 to 11 um between its ends and under 12 ps of wire, so placement plays no
part. Each is about 20 cells of adder and multiplier logic.

- Lanes (paths 1, 4, 7, 8, 11 to 15, 19): the quantizer's squared errors
  (``delta`` and ``offset`` into ``square``) and the event counter into the
  channel and final sums. This is the multiply-accumulate that the plan named
  first. At 833 ps it closes with full adder cells (``FAx1``) in both
  threshold flavors.
- Refinement (paths 2, 6, 20): the index pass's squares and the solver's
  products, as the plan expected.
- Clustering (paths 3, 5, 9, 10, 16, 17): sample sums into ``e_triple`` and
  the mask into the R1 write data. The plan did not list them; they sit at
  the same depth as the lanes.
- Seeding (path 18): the spread of the extreme pair.

The plan expected the 2.0 ECO database's 888 ps worst path to miss 833 ps by
about 55 ps. That path was built by synthesis for 909 ps. Built for 833 ps,
the same logic meets it. Synthesis of the same weights RTL at 909 ps
(``make synth-eco``) gives 103,394 cells with 30.1% of them SLVT; at 833 ps
run 1 gave 106,326 cells (2.8% more) with 37.5% SLVT, and run 3 108,866
cells (5.3% more) with 14.1% SLVT, to which placement repair added SLVT
buffers and sizes up to 20.1%. The first of the plan's fixes, synthesis for the
833 ps period, therefore closed setup at placement by itself, and the work
list shows no cause for the others (an early decode, carry-save sums or a
register inside a path). The grade's timing patch stays empty, its RTL is the
weights RTL exactly, and its latency stays 133 cycles.

Gate before the clock tree
--------------------------

Run 3 placed at +35 ps with no negative endpoint. Every inferred gate's enable
kept at least +99.2 ps with the 55 ps subtree estimate taken off
(``make 1200-enable-report ENABLE_STAGE=3_place``), against the +20 ps goal.
The six worst enables belong to the line output registers' gates
(``clockgate$_5`` to ``clockgate$_10``, 27 or 28 flops each), whose enable
comes from ``line_ready``. The tree was then built on run 3.

Not run
-------

Runs 2 and 4 were not listed by unit and depth, nor their enables reported.
The shift mode was timed at placement only as a check (setup met, hold
-4 ps before the repair that follows the tree).
