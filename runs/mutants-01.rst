mutants-01: the mutant check on the RTL as Yosys reads it
=========================================================

The first CI runs of ``signoff run --only mutants`` stopped before any mutant,
because the workload run failed on the RTL as Yosys reads it while it passed
on the RTL in Verilator and the four-state simulator::

  with no mutant on, run test=workload of nautical_cc_tb does not pass on the RTL as Yosys reads it:
  ERROR [315.877 ns, cycle 348] workload: tile 0 (case 0, flat) beat 0:
  line_data 00000880000008800000000000000000, expected 90440887904408800000000000000000 (reset)

Cause
-----

Pass 1 wrote each solved endpoint byte back with a part-select at a variable
offset (``tile_ep[part][end][8*channel +: 8]``). Yosys reads that write as a
shift by a negative amount and emits ``result[$signed(-8*channel) +: 32]``,
which Verilator takes as offset 0. Every channel but R was therefore written as
0 in the netlist form. A trace of ``u_refine1.tile_ep`` in both forms showed
``3c822044`` against ``3c820044`` at the same cycle. The clock gate and macro
models, latches and races played no part, and the two reads past the end of an
array that synthesis lint flags never leave their range in operation.

Fix
---

Each channel is now written under its own compare at a constant offset
(commit ce10e80), with the same function. The bench, the four-state workload
and the reset check pass again.

Results
-------

=================================  ===========  ================
check                              before       after (dddb14f)
=================================  ===========  ================
mutants, all modules               not run      27 of 30 (bar 26)
mutants, control logic             not run      17 of 20 (bar 14)
coverage, lines                    not run      100% (1,157)
coverage, branches                 not run      99.7% (360 of 361)
=================================  ===========  ================

One survivor of the first run (``cfg_ack`` held low in ``cfg_ack | req_level``
of the register port, so the acknowledge fell two edges after the request)
was answered with a check in the testbench that ``cfg_ack`` stays high for four
``cfg_clk`` edges after ``cfg_req`` falls. Six survivors remain. No input was
found that shows them, by the reasoning below, which was not proved formally:

==========  =======================================  ==========================================
mutant      change                                   why no port shows it
==========  =======================================  ==========================================
12          lane 1 clock gate test pin inverted      the lane is always clocked, which costs
                                                     power only
30          ``u_refine2.bank_masks[119]`` inverted   the bit toggles an odd number of edges
                                                     between write and read, so it cancels
31          ``last_window[1]`` held at 1             the divisor is always even, so that bit
                                                     never decides the compare
96          ``start_tag`` in clustering              it feeds only ``tile_abort``, whose flag
                                                     every tile sets again at its start
99          ``addr_valid`` held at 1                 an address is pushed about 100 cycles
                                                     before its line can reach the queue
105         lane 1 first read address                odd lanes' read addresses drive nothing
==========  =======================================  ==========================================

The one uncovered branch is the hold arm of the select registers, which are
clocked only while ``err_valid`` or the reset is high.
