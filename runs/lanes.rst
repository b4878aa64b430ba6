Lane count at first synthesis
=============================

The plan sets ``LANES`` at the first synthesis of the whole design to the value
whose cell count lies nearest 50,000. The design was synthesized at LANES = 3,
4 and 5 from the RTL of commit ee57181, against the functional constraints, with
the slow-corner (SS) LVT and SLVT cells and every register of the RTL kept. No
layout was run. Every slack below is synthesis's own estimate of the laid-out
design, and paths through the register files rest on their typical-only view,
so they are estimates.

Results
-------

Cells are standard cells, macros not included. Buffers are the ``BUF`` and
``HB`` cells, ties the ``TIEHI`` and ``TIELO`` cells.

=====  =======  ==========  =========  ==========  =====  ======  ==========  =========
LANES  Cells    Without     Registers  Cell area   SLVT   Macros  Macro area  Estimated
                buffers                (um2)       share          (um2)       slack (ps)
                and ties
=====  =======  ==========  =========  ==========  =====  ======  ==========  =========
3      114,577  114,267     20,277     14,467      28.7%  15      3,623       +4
4      134,351  133,993     23,412     16,959      30.3%  16      3,853       +1
5      153,148  152,727     26,595     19,318      30.7%  18      4,311       +3
=====  =======  ==========  =========  ==========  =====  ======  ==========  =========

LANES = 3 is nearest 50,000 cells. It is still 2.3 times the plan's estimate,
and each lane adds about 19,000 cells. The limits file takes 100,000 cells as
the ceiling of the planned size, which LANES = 3 already passes. The sign-off
size check accepts 1.5 times the planned figure without buffers and ties
(150,000), which LANES = 5 exceeds.

The units were also synthesized alone, each at 909 ps with its ports at a fifth
of the period, to see where the cells go. The plan's estimates are beside them.
The plan puts the select and the packer at 1,500 cells together, and the output,
registers and port at 2,000.

===========  ==========  ======  =========  ==========  =====  ========
Unit         Parameters  Cells   Registers  Area (um2)  Slack  Plan's
                                                        (ps)   estimate
===========  ==========  ======  =========  ==========  =====  ========
cc_ingest                5,077   1,919      837         +3     4,000
cc_cluster               7,032   1,228      881         +1     3,500
cc_seed                  12,976  2,506      1,639       +2     4,500
cc_refine    FIRST = 1   14,938  2,430      1,874       +1     8,500
cc_refine    FIRST = 0   14,938  2,430      1,873       0      8,500
cc_lane      LANE = 0    17,362  3,104      2,223       +9     7,500
cc_lane      LANE = 1    18,611  3,206      2,347       +1     7,500
cc_lane      LANE = 2    18,179  3,238      2,320       +1     7,500
cc_lane      LANE = 3    19,387  3,212      2,430       +5     7,500
cc_lane      LANE = 4    19,229  3,260      2,427       +1     7,500
cc_select    LANES = 4   453     46         43          +23
cc_packer    LANES = 4   1,174   364        168         +107
cc_outq                  1,509   452        208         +4
cc_regs      LANES = 4   389     99         49          +96
cc_cfg_port              298     74         35          +316
===========  ==========  ======  =========  ==========  =====  ========

The latest path of each unit alone:

=====================  ==========================================================
Unit                   Latest path
=====================  ==========================================================
cc_ingest              ``read_ptr[3]`` to ``addr_head[32]``
cc_cluster             ``b_sample[49]`` to ``e_quad_avg[23]``
cc_seed                ``px_c0[2]`` (port) to ``max_color[0][33]``
cc_refine, FIRST = 1   ``u_solver.u_divider0.divisor_b[0]`` to ``remainder_d[18]``
cc_refine, FIRST = 0   ``low[16]`` to ``u_index1.pair_q[1][20]``
cc_lane, LANE = 0      ``count[4]`` to ``final_sum[87]``
cc_lane, LANE = 1      ``g_color[1].u_color.divisor_c[2]`` to ``offset[35]``
cc_lane, LANE = 2      ``count[3]`` to ``final_sum[21]``
cc_lane, LANE = 3      ``tag_part[2]`` to ``g_color[0].u_color.product_p[16]``
cc_lane, LANE = 4      ``count[4]`` to ``channel_sum[84]``
cc_select              ``rst`` (port) to ``sel_lane[0]``
cc_packer              ``capture[2]`` to the enable of ``u_icg``
cc_outq                ``line_ready`` (port) to ``in_flight[1]``
cc_regs                ``line_sent`` (port) to ``sent_count[11]``
cc_cfg_port            ``ack_level`` (port) to ``cfg_rdata[23]``
=====================  ==========================================================

Worst path at LANES = 3
-----------------------

By the estimate, the latest path runs from ``u_refine2.solve_count[0]`` to
``u_refine2.u_solver.product_bx[21]``. It arrives at 865 ps and is needed at
870 ps, so 4 ps remain. The paths in lanes, seeding and pass 1 follow within
0.2 ps, so the design is balanced at the clock rather than limited by one path.
The latest port path is ``line_ready`` to ``u_outq.line_data[29]``, with 16 ps
left after its 500 ps input delay.

The plain timing of the netlist, with ideal clocks and wires by fan-out, shows
-194 ps on ``u_refine2.wr_wdata[55]`` to ``u_refine2.u_index1.pair_q[1][19]``,
where a minimum inverter drives 13 fF with a 457 ps slew. That timing leaves
driver sizing and high-fanout buffering to layout, so the estimate above is the
figure to compare with placed timing.

Port budgets in synthesis
-------------------------

The first runs counted the port delays from the clock source and moved them by
synthesis's estimate of the clock tree (about 180 ps). Outputs then looked
180 ps tighter and inputs 180 ps looser than sign-off, which times both from the
mean clock arrival at the registers. At LANES = 3 the latest path was the reset
synchronizer output ``u_rst_sync.stage2`` to ``tile_ready``, 25 ps late, while
``line_ready`` showed much more margin than it has. The synthesis script now
puts a zero latency on the clock pins, which keeps the tree estimate behind the
clock gates and leaves the port budgets at the registers' edge.

==========================  ========  ===================================================
Port budgets counted from   Slack     Latest path
==========================  ========  ===================================================
clock source                -25 ps    ``u_rst_sync.stage2`` to ``tile_ready``
registers' clock edge       +4 ps     ``u_refine2.solve_count[0]`` to ``product_bx[21]``
==========================  ========  ===================================================

With the change the cell count fell by 307 at LANES = 3 (114,884 to 114,577).

Checks
------

The RTL was then set to LANES = 3 in commit 3cbae80, after small changes to
ingest, seeding, the registers and the lane divider. Its netlist has
116,107 cells (115,802 without buffers and ties), 20,408 registers and 29.6% SLVT,
and meets the clock by the estimate with 0 ps to spare. It was proved equal to the
RTL with scan held off and ``scan_out`` removed from both sides. The early
sign-off check (lock, sdc, constrained, exceptions) passed in both modes on it,
and on the placed and stitched design of the layout flow. The crossing check
passed in both modes on an unplaced copy of the LANES = 4 netlist, and in
functional mode on the stitched layout, where shift mode only shifts the chains.

At LANES = 4 the synthesized netlist was also proved equal to the RTL. A copy with
the NOR2 that drives ``tile_ready`` changed to a NAND2 was found different at
``tile_ready``, and a copy with an inner NOR2 changed ended without a proof, which
also fails the rule. The log excerpts are kept with the tool files.

Not run: layout timing, hold, the fast corner, and synthesis at high effort. The
LANES = 5 netlist was not checked for equivalence.
