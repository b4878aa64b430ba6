gating-01: inferred clock gates, from synthesis to the built tree
================================================================

Release 1.0.1 gates its clock only at the 41 gates of the RTL. Of its 20,395
flops, 11,928 hold their value through a feedback mux and draw 15.8 mW on the
workload. This run made synthesis turn those load enables into clock gates,
then placed the design on an outline derived again at 54% and built its clock
tree, reading the gates' enable paths at each step. All runs used the frozen
RTL (ce10e80) at ``LANES`` = 3 and eight threads.

Register policy
---------------

Sign-off's register-by-register check needs every register kept under its
name and polarity, so the synthesis script keeps the register policy that
pairs registers with the source. The first synthesis with gating asked for,
at the same policy, inferred 1,988 gates for 12,889 bits and left no enable
on a mux for lack of a gate. The policy does not block inference, so it was
not narrowed, and no register is left that the check cannot pair. The sign-off
``rtl`` and ``equiv`` checks of the whole run (signoff-05) passed on the gated
netlist.

Group width
-----------

With the set widths left open, the enable sets come out as follows (widths in
bits, the number of sets in parentheses): 2 (4), 4 (18), 5 (3), 6 (2), 7 (2),
10 (11), 11 (24), 12 (1), 15 (1), 16 (64), 18 (8), 19 (12), 24 (5), 27 (1),
28 (2), 32 (34), 34 (50), then 45 sets of 38 to 636 bits. Sets of two to seven
bits hold 121 bits in 29 sets, 1.0% of the 12,136 gated bits.

An ``ICGx1_ASAP7_75t_L`` loads the tree with 2.27 fF on its clock pin, every
cycle, where a scan flop's clock pin is 0.49 fF. A gate of N flops that is
open a share d of the cycles saves N x 0.49 x (1 - d) fF of switched clock
pin and adds 2.27 fF, so it pays from 4.6 flops at d = 0, and 8 flops cover
an enable that is open up to 42% of the cycles. The minimum width is
therefore 8. Widths of 2, 4 and 8 changed the area by under 0.3% (17,060,
17,103 and 17,071 um2 by synthesis's estimate).

The upper bound is 32 flops a gate. A gate placed at the centroid of 32
flops drives them through one buffer level at most, which matches the
55 ps measured behind the 10-flop gate of ``u_select`` below. With no
upper bound, synthesis built sets of up to 636 bits behind one gate, missed
the clock by 151 ps by its own estimate and left 775 bits on muxes as late.

Enable margin
-------------

A gate's clock arrives ahead of its registers' by the delay of the tree
behind it, which the enable loses against the mux path that it replaces.
``make gate-subtree`` measured that delay on the release 1.0.1 routed tree
(``6_final`` at SS, extracted, late edge at each register less that at the
gate's clock pin):

============================= ======= =====================
gate                          flops   mean delay (ps)
============================= ======= =====================
``u_select.u_icg``            10      55.1
``u_packer.u_icg``            284     89.2
``u_outq.u_data_gate``        256     95.0
``u_cluster.u_gate``          1,142   116.7
``u_ingest.u_gate``           1,666   118.1
``u_refine1.u_icg``           2,233   137.0
``g_lane[0].u_lane.u_icg``    2,981   143.8
============================= ======= =====================

Synthesis times every gate's enable against an estimate of the tree behind
the gate, set to 55 ps for up to 35 registers and growing by a quarter for
each doubling above that, which fits this table within 14 ps (96 ps at 284,
132 ps at 1,666, 143 ps at 2,981). A setup margin given as a clock gating
check in the synthesis constraints was tried first and changed nothing: with
600 ps and 880 ps the netlist was the same as without it. With a tree of
400 ps behind every gate the same synthesis missed the clock on the RTL
gates' enables, which showed that the estimate does reach the enables. At
55 ps no enable came out late.

Synthesis
---------

================================== ================== ==================
figure                             1.0.1              2.0
================================== ================== ==================
synthesized cells                  114,890            102,515
standard-cell area (synthesis)     18,153.1 um2       17,150.6 um2
clock gates, RTL and inferred      41 and 0           41 and 565
flops behind an inferred gate      0                  12,744 of 20,408
enable bits left on a mux          11,928             222
equivalence with the RTL           equivalent         equivalent
================================== ================== ==================

Synthesis reports no gate for 222 bits in sets under 8 bits and none for a
late or untimed enable. The register record lists 208 enable flops outside
any inferred gate. The largest groups are ``u_seed.mask_acc`` (64 bits, loaded
four bits a pixel) and the settings of ``u_regs`` (``control``,
``cluster_thr``, ``part_t1``, ``part_t2``, 33 bits), which synthesis also counts
among the small sets. The equivalence proof used the synthesis hints and
treated each library gate as the enable of its flops. The log lines are kept
in ``tools/logs/synth_gating.txt``.

Floorplan and placement
-----------------------

The floorplan now sizes the core from the synthesized cells with each flop at
its scan twin's size, the macros, the chain-end gates and an estimate of the
taps: 18,713.5 um2 and about 6,792 taps give a core of 229.176 x 152.820 um
(566 rows of 4,244 sites, aspect 1.500) and a die of 233.280 x 157.140 um from
the origin, 36,657 um2 against 38,298 um2. Placement started at 53.89%.

The scan swap moved 565 of the 606 clock gates' test pins from synthesis's low
tie to ``scan_en``, where the 41 RTL gates already were. The floorplan check
now holds every gate's test pin on ``scan_en``. On a copy of the placed DEF
with the test pin of ``clockgate$_100`` moved to a low tie it failed::

  FAIL  every clock gate's test pin on scan_en (606 gates, 1 off it ['clockgate$_100'])

Detailed placement put each of the 565 inferred gates at the centroid of its
registers, at most 32 each, before repair and legalization.

Enable paths
------------

``make enable-report`` ranks the inferred gates' enables among all setup
endpoints at SS:

============================ ============== ========================= ======================
stage                        clocks         worst of the design (ps)  worst inferred enable
============================ ============== ========================= ======================
placement (``3_place``)      ideal          +33.6                     +151.5 (``clockgate$_7``)
tree built (``4_cts``)       propagated     +16.1                     +48.8 (``clockgate$_8``)
============================ ============== ========================= ======================

No enable was negative at either stage, and no enable path is among the
worst. ``clockgate$_8`` lost 186 ps to the tree, where the tree builder
reports that clk reaches a gate up to 180.8 ps before its last register. No
gate was split or left on its mux, and no exception was written.

Tree
----

The tree builder kept the RTL gates as the first level and the inferred gates
below them. At the built tree, with placement parasitics, clk reached its
20,370 pins (30 of them register file pins) at 240.5 to 266.1 ps mean arrival
at SS, 285.1 ps insertion and 25.6 ps skew. On the routed and extracted
database the clock report reads 275.0 ps insertion and 28.5 ps skew at SS,
177.0 ps and 23.0 ps at FF. Behind the 565 inferred gates of that tree the
registers are 48 to 148 ps after the gate's clock pin, 62 ps at the median.

Unchecked
---------

The gates were chosen from the enable structure and timing alone, not from
the workload's activity.
