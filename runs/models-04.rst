models-04: the grade's line_ready model
=======================================

On the release 3.1 views ``make 1200-compare-models`` failed in 17 of its
18 comparisons, on ``line_ready`` alone: the models read its setup lower
than the routed block, so a chip timed with them would accept a later
``line_ready`` than the block can take. The cause lies in the timing model's
writer, and the grade was laid out again with an RTL change that keeps the
cause off the port's paths.

What failed
-----------

The comparison on the release 3.1 grade (build of 7b7054d, the run of
*port-01*) read, for the setup of ``line_ready`` in the functional mode:

========== ====== ============== ============== ============== ==================
set        corner edge           block (ps)     model (ps)     block's worst end
========== ====== ============== ============== ============== ==================
bare       SS     rise           28.7           26.6           ``in_flight[2]``
bare       SS     fall           22.3           20.8           ``in_flight[0]``
bare       TT     fall           0.8            -2.2           ``in_flight[2]``
bare       FF     rise           -9.1           -12.2          ``in_flight[2]``
slew       TT     fall           3.7            0.8            ``in_flight[2]``
full       TT     rise           -7.0           -10.3          ``in_flight[2]``
full       FF     rise           -16.0          -20.5          ``in_flight[2]``
========== ====== ============== ============== ============== ==================

Hold agreed to 0.01 ps, and every other port within its listed bound. The
shift sets, which compare the shift models, failed the same way; only
``shift_full`` at SS passed.

Cause
-----

The block's worst path from ``line_ready`` to ``u_outq.in_flight[2]`` runs
through the full adder ``_156048_`` (``FAx1``) from ``A`` to ``CON`` and on
from ``CON`` to ``SN``, an arc between two outputs of one cell (SS, bare)::

   line_ready (in)                                           0.0
   input4613/Y (BUFx3_ASAP7_75t_SL)                         20.8
   hold14677/Y (HB1xp67_ASAP7_75t_L)                        61.6
   _141996_/Y (AO221x1_ASAP7_75t_SL)                       118.7
   _156048_/CON (FAx1_ASAP7_75t_L)                         157.3
   _156048_/SN (FAx1_ASAP7_75t_L)                          178.0
   u_outq.in_flight[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)      212.5

The block's session was run again with ``set_disable_timing -from CON -to SN``
on every ``FAx1`` and ``HAxp5`` cell, the only cells of the kit's libraries
with such an arc. The block's figures then equal the model's:

========== ====== ============== ============== ===================== ==============
set        corner edge           block (ps)     block without CON to  model (ps)
                                                SN (ps)
========== ====== ============== ============== ===================== ==============
bare       SS     rise           28.734         26.585                26.590
bare       SS     fall           22.310         20.832                20.830
bare       TT     fall           0.762          -2.150                -2.150
bare       FF     rise           -9.074         -12.246               -12.250
slew       TT     fall           3.745          0.833                 0.800
full       TT     rise           -6.968         -9.006                -10.286
full       FF     rise           -15.960        -19.132               -20.492
========== ====== ============== ============== ===================== ==============

In the bare and slew sets the rest is under 0.04 ps; in the full set it is
the listed miss of the ``clk`` driving cell (up to 1.4 ps here). The model's
writer therefore leaves out every path through an arc from one output of a
cell to another. No setting of the writer and no constraint brings those
paths back, and a bound would leave the grade's model optimistic, so the
mend keeps such arcs off the port's paths.

``line_ready`` is the only input with logic before its registers. In every
database two full adders of the in-flight counts lie in its fan-out, but in
the other five the worst paths do not pass their ``CON`` to ``SN`` arcs: with
those arcs disabled, the block sessions of the frozen, ECO, metal,
four-lane and tall databases gave every one of their 1,570 to 1,666 port
figures of each bare set (functional and scan shift, SS, TT and FF)
unchanged, so their models are not affected.

Mend
----

The grade's timing patch (``speed/nautical_cc_1200.patch``), empty until
now, writes the in-flight count of each queue pair as gates instead of a
sum. Synthesis builds sums from full adders, and from gates it maps no full
adder, so the fan-out of ``line_ready`` holds none (29 gates up to its 14
register and clock gate ends in the routed netlist). The count keeps its
registers and next-state function:

* an induction proof of the old and new ``cc_outq`` on their RTL passed (470
  equivalence points), and one with a wrong bit failed;
* ``make equiv-1200-weights``, a new own check of the grade, proves the
  grade's netlist equal to the weights RTL without the timing patch. It
  passed on the synthesized and on the routed netlist, and it failed (NOT
  EQUIVALENT, exit 1) against a reference in which the count adds the take
  instead of subtracting it.

Synthesis gave 108,873 instances with the 15 register files, 108 more than
release 3.1's 108,765. The grade was laid out again on its released core, and
its abstract is byte-identical to release 3.1's.

The flow's own timing (estimated parasitics) of both layouts of the grade,
in ps:

===================== ============ ============ ============ ============ ============
layout                after repair after repair detailed     detailed     detailed
                      setup SS     hold FF      route setup  route hold   route shift
                                                SS           FF           setup SS
===================== ============ ============ ============ ============ ============
release 3.1 (port-01) +24.1        +5.2         +19.8        +4.6         +341.4
release 3.2           +14.6        +5.1         +21.6        +6.5         +363.2
===================== ============ ============ ============ ============ ============

The router left no violation and no antenna violation.

Models after the mend
---------------------

``make 1200-compare-models`` on the new views passed in all 18 comparisons.
``line_ready``'s setup now agrees within 0.05 ps in the bare and slew sets
(SS bare 30.5 / 30.5 ps, FF bare -10.4 / -10.4 ps), and the full set's
1.6 to 1.9 ps is the ``clk`` driver's listed miss. Every differing figure
beyond 1 ps lies within the listed bounds (resets up to 211.7 ps on ``clk``
flops and 78.0 ps on ``cfg_clk`` flops, the ``clk`` driver up to 2.6 ps, the
scan inputs' wires up to 4.0 ps and 4.3 ps with the driver). The block
sessions with ``CON`` to ``SN`` disabled gave every figure of the new grade
unchanged.

Sign-off
--------

The grade's whole sign-off ran from a clean clone of 30f2cbb with the
release bars (``make signoff-1200 SIGNOFF_ARGS=--release``, 4,174 s). Every
check passed but ``record``::

   FAIL  record       23 of 24 items passed, 0 s
           fail setup_slack_ns: 0.029241, recorded as 0.011698 (within 0.0167)
   SIGNOFF FAIL nautical_cc_1200 (not signed off): 29 passed; failed: record

The recorded figures were those of an earlier grade layout. The grade's 14
layout figures were written again with ``signoff run
signoff/nautical_cc_1200.toml --only
size,structure,placement,slack,constrained,exceptions,routing,power,goals,record
--record`` on the working build, whose netlists, routed DEF and views are
byte-identical to the clone's; that partial run is no sign-off, and its
``goals`` check stopped on the bench figures it did not measure. All the
grade's own checks passed, ``equiv-1200-weights`` among them. The run was
then repeated from a clean clone of 456680d, which holds the new record::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nautical_cc_1200: 30 passed; not applicable: frozen, antenna, levels, faults
   own checks: 0 failed
   own checks of the grade's source and views: 0 failed

The run took 3,550 s and exited 0. Its netlists and routed DEF equal those
of 30f2cbb's clone and of ``runs/release-3.2.sha256``, and every figure
below is the same in both runs.

============================ =================== ===================
figure                       release 3.1 grade   release 3.2 grade
============================ =================== ===================
setup, functional, SS        +25.3 ps            +29.2 ps
hold, functional, FF         +3.4 ps             +5.9 ps
setup, scan shift, SS        +352.9 ps           +371.2 ps
cell power on the workload   47.04 mW            47.28 mW
power in all                 126.4 mW            126.7 mW
synthesized cells            108,750             108,858
placed cells                 125,712             126,341
clock insertion, skew (SS)   278.0 ps, 42.2 ps   281.2 ps, 32.1 ps
SLVT share                   17.6%               19.1%
static IR drop               1.52%               1.49%
wire length                  658,564 um          671,925 um
mutants caught               27 of 30, 16 of 20  27 of 30, 16 of 20
============================ =================== ===================

The worst setup path at SS is now ``line_ready`` to
``u_outq.in_flight[1]`` (+29.2 ps), and the worst hold path at FF runs from
``u_refine2.wr_waddr[5]`` to the ``waddr_in[5]`` pin of the register file
``g_lmem[1]`` (+5.9 ps). The seven mutant survivors are those of release 3.1
(*signoff-11*). ``make 1200-compare-models`` in the clone passed in all 18
comparisons, and its models are byte-identical to the committed
``views/1200``.

What was not run
----------------

The five other databases were not laid out again: their inputs did not
change, and their netlists and routed DEFs equal the release 3.1 sums. The
block sessions with disabled arcs were run by hand; they are not a make
target. No DRC draw beyond the sign-off's default was made on the new GDS.
