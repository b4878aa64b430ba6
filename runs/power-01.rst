power-01: release 2.0 against release 1.0.1
==========================================

Release 2.0 gates the clocks of the registers that 1.0.1 held through
feedback muxes (run record *gating-01*), rebuilds the frozen database on an
outline derived again at 54%, and rebuilds the error weights ECO on it. The
figures below come from the whole sign-off runs of both databases with
``--record`` (signoff-05), from the flow's logs and from the own checks of
the same databases. The 1.0.1 figures are those of signoff-04 and the README
of release 1.0.1. Power is the sign-off's, on the workload run at TT, and
rests on the register files' estimated power.

Power
-----

The standard-cell power goal is at most 48.0 mW in each database. Both meet
it at the first attempt, so no further attempt was made.

========================================== ============ ============ ============ ============
figure                                     1.0.1 frozen 2.0 frozen   1.0.1 ECO    2.0 ECO
========================================== ============ ============ ============ ============
flops (mW)                                 30.1         18.6         not split    18.1
clock tree (mW)                            12.1         10.4         not split    10.1
logic (mW)                                 15.9         15.0         not split    14.8
standard cells, goal 48.0 (mW)             58.1         44.0         not split    43.0
register files, estimate (mW)              74.7         74.7         not split    73.2
total (mW)                                 132.9        118.7        129.8        116.2
========================================== ============ ============ ============ ============

The flops lose 11.5 mW, most of the saving, because 12,744 of them are no
longer clocked while their enable is low. The clock tree loses 1.7 mW: the
gates stop the last level of the tree as well, and the feedback muxes are
gone from the logic. The ECO's register files read 1.5 mW less than the
frozen database's on the same workload.

Structure, area and timing
--------------------------

========================================== ================ ================ ================ ================
figure                                     1.0.1 frozen     2.0 frozen       1.0.1 ECO        2.0 ECO
========================================== ================ ================ ================ ================
clock gates, RTL and inferred              41, 0            41, 565          41, 0            41, 565
flops behind an inferred gate              0                12,744           0                12,744
enable bits left on a mux                  11,928           222              not counted      222 and the
                                                                                              ECO's own
synthesized cells (sign-off count)         114,875          102,500          117,423          103,379
placed cells                               125,616          119,202          127,513          121,277
standard-cell area (um2)                   17,051.6         16,493.1         17,283.6         16,735.2
die (um)                                   238.468 x        233.280 x        unchanged        unchanged
                                           160.600          157.140
die area (um2)                             38,298           36,658           38,298           36,658
utilization at the start of placement      54.15%           53.89%           unchanged        unchanged
clk insertion at SS, flops (ps)            246.9            275.0            248.4            280.2
clk skew at SS, flops and register files   32.1             28.5             not recorded     32.9
(ps)
setup at SS, functional (ps)               +26.6            +32.8            +26.6            +20.9
hold at FF, functional (ps)                +6.2             +4.9             +6.2             +5.0
static IR drop, VDD                        1.50%            1.56%            1.46%            1.52%
SLVT share                                 24.4%            22.9%            25.5%            24.0%
ECO cells changed, bound                                                     3,935 of 5,743   3,729 of 5,124
========================================== ================ ================ ================ ================

Insertion grew by 28 ps at SS with the second gate level, and stays 70 ps
under the 350 ps cap. Setup at SS improved on the frozen database and lost
5.7 ps on the ECO, whose worst path runs from the lane's ``age[27]`` into
the widened error register (``err[26]``). The worst hold path at FF is the
same in both databases, into the ``wen_in`` pin of ``u_raw1``.

The ECO added 2,902 cells (the 2,049 of its logic, 6 port buffers, 814
cells from the repair of its logic and 33 hold delay cells) and removed 827 frozen cells that
nothing read any more. No frozen cell was moved or resized.

Unchecked
---------

The register files' power is the specification's estimate, so totals and
drop are estimates. The gates were not chosen from the workload's activity,
and glitch power is left out, since the activity comes from a run without
cell delays.
