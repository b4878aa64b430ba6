=================
Error weights ECO
=================

The error weights change is delivered as a patch to the frozen RTL and as a
small module of added logic that the layout step joins to the routed frozen
netlist. The function is specified in *Nautical-CC error weights ECO*. The
frozen sources in ``rtl/`` are never edited.

RTL patch
=========

``rtl.patch`` is a unified diff against ``rtl/``. It changes four files:

====================  ============================================================
File                  Change
====================  ============================================================
``cc_regs.sv``        ``WEIGHTS`` at address 5 (``weights``, 16 flops, reset
                      0x1111), written from ``req_wdata[15:0]`` and read back in
                      bits 15:0. Write data bits 15:10 are now read.
``cc_lane.sv``        A 16-bit copy ``tile_weights`` is loaded when
                      ``age[COMBINE-1]`` is high. Each combine cycle adds
                      ``final_sum[ch] * tile_weights[ch]`` to the running total.
                      ``total`` and ``err`` are 28 bits.
``cc_select.sv``      Compares 28-bit errors.
``nautical_cc.sv``    Carries ``cfg_weights`` from the registers to every lane, and
                      the 28-bit error bus.
====================  ============================================================

Every frozen register keeps its name. The new registers are
``u_regs.weights``, ``g_lane[k].u_lane.tile_weights``, bits 27:24 of ``total``
and ``err`` in each lane, and ``u_cfg_port.req_wdata[15:10]``, which frozen
synthesis had removed as unread.

The copy is loaded on the clock edge that starts the combine, so the first add
already uses it and all four adds of a tile see one set of weights. Every lane
starts from the same ``start`` (``pass2_done``) with the same age shift
register, so all lanes take their copy on the same edge. The multiply and the
add stay in the frozen combine cycle, so latency and interval are unchanged.

To apply the patch to a copy of the sources, run::

   make eco-rtl

This copies ``rtl/`` to ``build/eco/rtl`` and applies ``rtl.patch``. When
``eco/tb.patch`` exists, it also copies ``tb/`` to ``build/eco/tb`` and applies
that patch. The copies are made again whenever a patch or a frozen source
changes. ``make synth-eco`` then synthesizes the patched RTL exactly as
``make synth`` does the frozen RTL, into ``build/eco/synth/nautical_cc.v``,
which the equivalence check of the changed layout compares with.

To change the patch, edit a copy of ``rtl/`` and compare it with another::

   diff -ru a b | sed -E 's/^((---|\+\+\+) [^\t]+)\t.*/\1/' > eco/rtl.patch

Added logic
===========

``cc_eco_weights.sv`` holds only the new and changed logic, and its boundary is
registers of the frozen netlist. Its inputs join the QN nets of frozen flops,
and its outputs take over the D pins of the frozen flops whose next state
changes. The frozen cells whose outputs are then unread are left for the layout
step to remove. ``make synth-eco-logic`` synthesizes it alone with
``cc_eco_weights.sdc`` into ``build/eco/logic/cc_eco_weights.v``.

Every frozen flop is a scan flop with only a QN output, so each input named
``*_n`` carries the inverse of its register. The QN of each reset synchronizer
is the active-high reset itself. The inputs and outputs are:

=====================  ==========================================================
Port                   Frozen end
=====================  ==========================================================
``clk``                clock net of ``u_regs.rdata_hold[0]``
``cfg_clk``            clock net of ``u_cfg_port.req_wdata[0]``
``lane_clk[k]``        gated clock net of ``g_lane[k].u_lane.total[0]``
``rst``                QN of ``u_rst_sync.stage2``
``cfg_rst``            QN of ``u_cfg_rst_sync.stage2``
register port          QN of ``req_level``, ``req_sync``, ``req_seen``,
                       ``req_write``, ``req_addr``, ``req_wdata[9:0]``
``cfg_wdata``          top-level port bits 15:10
read sources           QN of ``control``, ``cluster_thr``, ``part_t1``,
                       ``accepted_count``, ``sent_count[3:0]``
``rdata_hold_n``       QN of ``u_regs.rdata_hold[15:0]``
``rdata_hold_next``    D of ``u_regs.rdata_hold[15:0]``
``age_n``              QN of ``age[24]`` to ``age[28]`` of each lane
``final_sum_n``        QN of ``final_sum`` (88 bits) of each lane
``total_n``            QN of ``total[23:0]`` of each lane
``err_n``              QN of ``err[23:0]`` of each lane
``total_next``         D of ``total[23:0]`` of each lane
``err_next``           D of ``err[23:0]`` of each lane
``err_valid_n``        QN of ``g_lane[0].u_lane.err_valid``
``lane_en_n``          QN of ``g_lane[0].u_lane.out_ctx[2:0]``
``sel_lane_n``         QN of ``u_select.sel_lane[1:0]``
``sel_lane_next``      D of ``u_select.sel_lane[1:0]``
=====================  ==========================================================

Packed ports are flattened lane by lane in the netlist, for example
``final_sum_n[88*k + 22*ch + bit]``. The module's flops sit in generate blocks
named after the frozen hierarchy, so each keeps the name of its register in the
patched RTL (``g_lane[0].u_lane.total[24]``, ``u_regs.weights[3]``). They are
plain flops, as in frozen synthesis, so that the layout step can swap them for
scan flops and stitch them.

Connections
===========

``connections.txt`` lists one port bit a line with the frozen end that it
joins: ``INSTANCE/PIN`` for a flop pin, ``clock INSTANCE`` for the clock net of
a flop, and ``port NAME`` for a top-level port. It is written by
``connections.py`` from the ports of the synthesized module and the register
record of frozen synthesis, and it must be written again when the ports change::

   make eco-connections
   make check-eco-connections

``check_connections.py`` reads the list, the module netlist and
``build/flow/6_final.v``, and prints the number of frozen cells left without a
load. It fails on a port bit, instance, pin or port that
does not exist, on a pin of the wrong direction or without a net, and on a port
bit or frozen input pin that is joined other than exactly once. It was run on
four broken copies of the list (a D pin swapped for QN, a wrong instance
suffix, port ``cfg_wdata[40]``, a D pin taken twice) and on a copy with one line
dropped, and it failed on each with exit code 1.

``join_netlist.py`` applies the list to a copy of a frozen netlist and writes
the added cells flat into its top module, keeping the flop names. It is used to
check the added logic against the patched RTL.

Results
=======

The figures below come from the synthesis reports at the slow corner, with the
port budgets of ``cc_eco_weights.sdc`` (150 ps before an input, 120 ps after an
output).

==========================================  =================================
Figure                                      Value
==========================================  =================================
Added logic, cells                          2,049
Added logic, flops                          94
Added logic, timing estimate at 909 ps      met with 2 ps to spare
Added logic, worst slack before repair      +34 ps
Frozen cells left without a load            1,019
Patched RTL synthesized whole, cells        117,438 (frozen 114,890)
Patched RTL synthesized whole, flops        20,502 (frozen 20,408)
==========================================  =================================

The synthesizer trades spare time for area, so the estimate is met with little
to spare by design. With no input or output budget the module left about
210 ps unused. The longest path runs from an age flop through the channel
select, the multiply and the 28-bit add to a ``total`` D pin.

``check_connections.py`` counts the frozen cells of the routed netlist whose
outputs have no load left once the D pins are taken over, with flops, clock
gates and register files kept. The layout step's own count of removed cells
may differ, for example by the buffers it adds.

Verification
============

The joined netlist, frozen synthesis with the added logic applied through
``connections.txt``, is proved equal to the patched RTL by the equivalence
checker::

   make equiv-eco-logic

The proof holds with ``scan_en`` and ``scan_mode`` at 0, with an x of the RTL
free to take any value, and without checking glitches on clocks and resets,
as in ``make equiv``. It took about 6 minutes with 4 threads, and it covers
every value of ``WEIGHTS``. The join is made on frozen synthesis, not on the
routed netlist. The routed netlist is equal to frozen synthesis by the frozen
sign-off, and the connection check runs on the routed netlist.

The proof was also run on a joined netlist made from a copy of the list with
the QN nets of ``final_sum[0]`` and ``final_sum[1]`` of lane 2 swapped. The
checker found no proof and exited with 2, which fails the rule. It reported no
counterexample either.

The routed ECO netlist, ``build/eco/flow/6_final.v``, is proved equal to the
joined netlist with ``make equiv-eco-final``, under the same conditions with
the scan outputs taken off both sides. The two proofs together take the
routed netlist to the patched RTL, and ``make own-checks-eco`` runs both.
Against the patched RTL directly, the checker found no partner for 639 of
the routed netlist's registers and ended undecided. The routed proof took
about 90 s with 4 threads. On the joined netlist with the two swapped bits
above as reference it ended without a proof (exit 2), naming
``g_lane[2].u_lane.total[0]``.

The testbench with its error weights parts was run on the patched RTL in the
simulator that sign-off uses for it, with the 12 runs of the change's sign-off
configuration, and all 12 passed. The weighted workload kept latency 133
cycles and interval 16.0. No simulation was run on the joined netlist.

``check_connections.py`` checks names, directions and counts only. The list
with the two swapped bits above passes it, and only the proof rejects it.

Open items
==========

* The 94 added flops are plain flops. The layout step has to swap them for
  scan flops and stitch them. Six of them (``u_cfg_port.req_wdata[15:10]``)
  are on cfg_clk.
* ``cfg_wdata[15:10]`` have no input buffer in the frozen layout, because
  nothing read them.
* The port budgets of ``cc_eco_weights.sdc`` are estimates. The timing of the
  joined layout is checked only by sign-off.
