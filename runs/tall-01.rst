tall-01: first placement of the tall outline
============================================

This run took the tall outline from a fresh synthesis of the weights RTL at
909 ps through the new column floorplan, placement, the clock tree and global
route, and read the plan's risks before any change. Commands, at 8 threads:
``make tall-synth``, ``make tall-place``, ``make tall-check-floorplan``,
``make tall-risk-report RISK_STAGE=3_place``, ``make tall-enable-report
ENABLE_STAGE=3_place``, ``make tall-cts``, then the global route stage. The
placement met the tree's condition at once, so no pair was moved and no gap
widened.

Synthesis and floorplan
-----------------------

Synthesis gave 103,394 cells with 20,502 registers and 17,282.4 um2, and
inferred 569 clock gates in front of 12,822 flops, with 222 enable bits left on
muxes, as for the 2.0 ECO database. The floorplan script derived a core of
153.468 x 230.310 um (aspect 0.666) and a die of 157.572 x 234.630 um. The
register files stand in the planned columns, gaps of 37.57 um between pairs:

::

   Floorplan: east column pair 0 (raw0, raw1) from 198.870 to 232.470 um, MY/R0
   Floorplan: east column pair 1 (r1, lmem0) from 133.300 to 161.300 um, MY/R0
   Floorplan: east column pair 2 (trial0, trial1) from 67.730 to 95.730 um, R180/MX
   Floorplan: east column pair 3 (queue0, queue1) from 2.160 to 30.160 um, R180/MX
   Floorplan: west column pair 2 (trial2, empty) from 67.730 to 95.730 um, R180/MX
   Floorplan: utilization at the start of placement 53.78% (cells, scan flops, taps and macros over the core)

The first floorplan stopped because the north edge had three free spans, two
of them the 2 um stubs between a pair's macros at its channel. Those stubs now
take none of the wide ports; the released databases' spans are unchanged.

The floorplan check passed on the placed database (utilization 53.77%, aspect
0.666 within 2% of 1:1.5, both columns, 165 pins north and 165 south on M5, 97
west on M4, ``clk`` 0.0 um from the middle of the west edge with 46 pins north
of it and 50 south, 9 chains, 610 gate test pins on ``scan_en``). It was run
once on each of two bad copies of the placed DEF and exited 1 on both:

::

   tile_data[5] moved to the east edge:
     FAIL  165 ports on the north edge on M5 ['tile_data[5]']
     FAIL  tile_data pins in bus order
   u_raw1 turned from N to FN:
     FAIL  east column (raw0, raw1), ... ['u_raw1.g_macro.u_macro is FN, not N']

Placement
---------

.. image:: ../doc/layout_tall_placed.png
   :width: 300

Placed setup at SS with ideal clocks, scan flops, clock gates, OCV and
uncertainty was +44.6 ps with no negative endpoint, and hold +9 ps. The worst
inferred enable kept +189.4 ps, or +134.4 ps less the 55 ps subtree estimate,
so the tree's condition (+20 ps, no negative endpoint) was met. The worst
twenty setup paths all lie inside one unit, with under 16 ps of wire:

=====  =====  =====  ======  ===================================================================
rank   slack  depth  wire    start -> end
=====  =====  =====  ======  ===================================================================
1      45     24     2       ``u_refine2.u_solver.u_divider1.divisor_b[1]`` -> ``remainder_d[18]``
2      46     23     2       same start -> ``remainder_d[17]``
3      46     19     2       ``g_lane[0].u_lane.g_color[1].u_color.delta[0]`` -> ``square[206]``
4      46     19     1       ``g_lane[2].u_lane.g_color[0].u_color.delta[0]`` -> ``square[15]``
5      47     23     2       ``u_divider1.divisor_b[1]`` -> ``remainder_d[12]``
6      47     21     2       ``g_lane[0] ... offset[9]`` -> ``square[159]``
7      47     21     2       ``g_lane[0] ... offset[9]`` -> ``square[158]``
8      49     20     8       ``u_refine1.hold_fresh`` -> ``u_solver.product_cx[22]``
9      50     17     9       ``u_refine2.arrive_choice[0]`` -> ``scale[46]``
10     51     26     8       ``u_refine1.setup_part[0]`` -> ``square_q[14]``
11     51     24     2       ``u_divider1.divisor_b[1]`` -> ``remainder_d[15]``
12     52     17     9       ``u_refine2.arrive_choice[0]`` -> ``scale[45]``
13     52     20     9       ``u_refine2.arrive_choice[0]`` -> ``scale[33]``
14     52     26     8       ``u_refine1.setup_part[0]`` -> ``square_q[13]``
15     52     23     3       ``u_divider1.divisor_b[1]`` -> ``remainder_d[10]``
16     53     18     15      ``g_lane[1].u_lane.count[0]`` -> ``final_sum[63]``
17     53     23     3       ``u_refine2.low[8]`` -> ``u_index1.pair_q[0][21]``
18     53     19     5       ``g_lane[1].u_lane.count[9]`` -> ``channel_sum[36]``
19     53     23     3       ``u_divider1.divisor_b[1]`` -> ``remainder_d[8]``
20     53     23     4       ``u_divider1.divisor_b[1]`` -> ``remainder_d[19]``
=====  =====  =====  ======  ===================================================================

Slack, wire and depth are in ps and cells. The 2.0 column is the release 2.0
frozen database placed by the same scripts (``make risk-report
RISK_STAGE=3_place``), which has no error weights.

==================================  ==============  ==============
risk, setup slack at SS (ps)        2.0 rows        tall columns
==================================  ==============  ==============
trial read to the packer            +578.3          +567.0
L0 read to lanes 0 and 1            +541.0          +569.9
L1 read to lane 2                   +604.6          +601.9
lane totals into mode select        +124.4          +108.0
lane counter into the sums          +44.6           +52.8
refine squares                      +40.4           +50.6
refit products                      +46.2           +48.9
``line_ready`` to its registers     +92.2           +136.2
``line_ready`` to the line outputs  +215.4          +257.7
register port inputs                +5,871.2        +5,895.8
register port outputs               +5,674.5        +5,733.7
design                              +33.6           +44.6
==================================  ==============  ==============

The register file reads keep over 560 ps, so the longer way out of a channel
costs nothing that matters. ``line_ready`` gains 44 ps, because its registers
now lie along the south edge beside the pins.

Clock tree and global route
---------------------------

The tree reached 20,458 clk pins with 285.8 ps of insertion and 21.0 ps of
skew at SS on placement parasitics. The register files' clock pins arrived at
247.7 to 265.0 ps, the north-east pair (raw 0 and raw 1) among the latest at
263.4 to 264.1 ps. Repair then held setup at +17.7 ps and hold at +5.1 ps at
FF.

Global routing ended with one track of overflow against the derated capacity
on 10 gcell edges, all on M6, each with free tracks:

::

   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
   Layer  Resource  Demand  Usage (%)  Max H / Max V / Total Congestion
   M6       576832  188665     32.71%              1 /  0 / 10
   [INFO GRT-9011] Tightest area (92.3, 140.2) (94.6, 142.5) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

Four of the ten lie over inner macros (raw 3, queue 3, trial 0), one at trial
0's pin edge, the rest in the band. None lies in a pair gap. After the repair
on global routes six edges remained, again one track each. Setup at SS was
+1.5 ps before that repair and +10.6 ps after, hold at FF -14.6 ps before and
+10.0 ps after. Detailed routing then left 0 violations after its first pass
and 0 antenna violations, so the overflow was read as derating, not as a
shortage of tracks.

Escape routes
-------------

``python3 flow/report_escape.py build/tall/flow/6_final.def`` counts, on the
routed database, the tracks that carry a signal across each register file's
edge toward the band (M6) and across each column's inner edge in each gap
between pairs (M4 and M6). The busiest inner macros:

=================  =========  ========
register file      M6 used    tracks
=================  =========  ========
raw 3 (west)       241        525
raw 0 (east)       239        525
trial 0 (east)     201        437
R1 (east)          174        437
L1 (west)          170        437
queue 3 (west)     166        437
queue 0 (east)     161        437
=================  =========  ========

The gaps carried 93 to 189 of their 782 M4 tracks and 71 to 110 of their 587
M6 tracks, the most between R1 and trial 0 in the east column. The outer
macros carry up to 12 tracks, because their backs face the core edge.

Not run
-------

Hold at FF and IR drop on this placement are read in *tall-02* on the routed,
extracted database. The plan's question whether a core M5 strap falls on a
macro pin edge in the east column was not measured on its own. The pin edges
stand 12 nm beside an M5 track, as in the rows, and detailed routing and
sign-off's DRC read the result (*tall-02*).
