=================
Error weights ECO
=================

The error weights change is delivered as a patch to the frozen RTL and as a
small module of added logic that the layout step joins to the routed frozen
netlist. The function is specified in *Nautical-CC error weights ECO*. The
sources in ``rtl/`` are left as they are.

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
``clk``                clock net of ``u_regs.accepted_count[0]``, which is
                       behind no clock gate
``cfg_clk``            clock net of ``u_cfg_port.cfg_ack``, which is behind no
                       clock gate
``lane_clk[k]``        clock net of ``g_lane[k].u_lane.count[0]``, which is
                       directly behind the lane gate ``u_icg``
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

``check_connections.py`` reads the list, the module netlist and a frozen
netlist, and prints the number of frozen cells left without a load.
``make check-eco-connections`` gives it ``build/flow/6_final.v``. The placed
netlist has the same register names and serves as well::

   python3 eco/check_connections.py eco/connections.txt \
       build/eco/logic/cc_eco_weights.v build/flow/3_place.v

It fails on a port bit, instance, pin or port that does not exist, on a pin of
the wrong direction or without a net, and on a port bit or frozen input pin
that is joined other than exactly once. It was run on four broken copies of the
list (a D pin swapped for QN, a wrong instance suffix, port ``cfg_wdata[40]``, a
D pin taken twice) and on a copy with one line dropped, and it failed on each
with exit code 1.

``join_netlist.py`` applies the list to a copy of a frozen netlist and writes
the added cells flat into its top module, keeping the flop names. It is used to
check the added logic against the patched RTL.

Clocks
------

Frozen synthesis gates the clock of every set of at least 8 registers that
share a load enable, with inferred gates named ``clockgate$_N``. A clock taken
from such a register runs only while its enable is high. The 41 clock gates of
the RTL (``cc_icg``, whose cell instance always ends in ``u_cell``) are kept as
they are.

Each clock port is therefore joined to a flop of the unit that its added flops
belong to. ``connections.py`` takes the first register of the register record
that fits the table below and passes the clock trace that follows it:

===============  ===============  =============================================
Port             Added flops      Frozen flop
===============  ===============  =============================================
``clk``          ``u_regs``       first register of the unit behind no gate
``cfg_clk``      ``u_cfg_port``   first register of the unit behind no gate
``lane_clk[k]``  lane k           first register of the lane directly behind
                                  its RTL gate ``g_lane[k].u_lane.u_icg``
===============  ===============  =============================================

Both scripts then trace the clock pin net of the chosen flop to its top-level
port, through buffers, inverters and clock gates, and refuse it when the path
passes an inferred gate. They also refuse a port named after a top-level clock
(``clk``, ``cfg_clk``) that is behind any gate or comes from the other clock,
and a lane clock that comes straight from ``clk`` or from a gate outside its
lane. ``connections.py`` traces the frozen synthesized netlist, and
``check_connections.py`` the netlist that it is given, so that the buffers of
the clock tree are crossed as well.

With the earlier choices (``u_regs.rdata_hold[0]``, ``u_cfg_port.req_wdata[0]``
and ``total[0]`` of each lane), both scripts exited with 1 and named the gate
for each of the five clock ports, for example::

   connections: lane_clk[0] cannot take the clock of g_lane[0].u_lane.total[0]:
   g_lane[0].u_lane.total[0]$_DFFE_PP_ is clocked behind the inferred clock gate clockgate$_81

On those clocks the lane copy of the weights, loaded one cycle before the
combine, would never have been loaded, and ``WEIGHTS`` would have been reset
only during a register access.

Taken-over D pins
-----------------

All 162 flops whose D pins the added logic takes over are now behind inferred
gates, and their D pins carry no hold mux. Such a flop samples its D pin only
while its gate enable is high. The added logic keeps the flop's own value except
under the load condition below, which it reads from the same frozen registers
through their QN nets. The load condition equals the frozen enable, so the next
state is the same with or without the gate.

===================  ======================  ==========================  ==========================
Port                 Frozen flops            Enable of the frozen gate   Load in the added logic
===================  ======================  ==========================  ==========================
``total_next``       ``total[23:0]``, lane   any of ``age[25:28]``       any of ``age[25:28]``
``err_next``         ``err[23:0]``, lane     ``age[28]``                 ``age[28]``
``rdata_hold_next``  ``rdata_hold[15:0]``    ``access``                  ``access``
``sel_lane_next``    ``sel_lane[1:0]``       ``rst`` or ``err_valid``    ``rst`` or ``err_valid``
===================  ======================  ==========================  ==========================

The gates of ``total`` and ``err`` sit behind the lane gate, and the gate of
``sel_lane`` behind ``u_select.u_icg``. Note that a later change which loads
one of these flops outside the frozen enable cannot be made at the D pin alone,
because the gate would stay closed.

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
Frozen cells left without a load (placed)   828
Patched RTL synthesized whole, cells        103,394 (frozen 102,515)
Patched RTL synthesized whole, flops        20,502 (frozen 20,408)
==========================================  =================================

The synthesizer trades spare time for area, so the estimate is met with little
to spare by design. With no input or output budget the module left about
210 ps unused. The longest path runs from an age flop through the channel
select, the multiply and the 28-bit add to a ``total`` D pin.

``check_connections.py`` counts the frozen cells of the given netlist whose
outputs have no load left once the D pins are taken over, with flops, clock
gates and register files kept. The layout step's own count of removed cells
may differ, for example by the buffers it adds.

Verification
============

The checker proves a netlist with inferred clock gates only along the stages of
the synthesis run that made it. The joined netlist, frozen synthesis with the
added logic applied through ``connections.txt``, comes from no single run, and
against the patched RTL directly the checker ends undecided (exit 2) because it
finds no relation between the registers. Frozen synthesis ends the same way
when its stages are withheld.

The joined netlist is therefore proved in two steps, through a copy without
inferred gates that ``join_netlist.py --ungated`` writes beside it. In the copy
each inferred gate is removed, and every flop behind it is clocked from the
gate's input clock and holds its value through a mux on D under the gate's
enable. The RTL gates stay in both.

=====  ================  ================  ==========================================
Proof  Reference         Netlist           Hints
=====  ================  ================  ==========================================
1      patched RTL       ungated copy      stages of patched synthesis
                                           (``build/eco/synth/hints``)
2      ungated copy      joined netlist    stages of frozen synthesis
                                           (``build/synth/hints``, the
                                           default), which ask for clock
                                           gates to be taken as enables
=====  ================  ================  ==========================================

To write both netlists and run both proofs::

   python3 eco/join_netlist.py eco/connections.txt build/eco/logic/cc_eco_weights.v \
       build/synth/nautical_cc.v build/eco/join/nautical_cc.v \
       --ungated build/eco/join/nautical_cc_ungated.v
   make equiv THREADS=4 EQUIV_NETLIST=build/eco/join/nautical_cc_ungated.v \
       EQUIV_RTL_FILES='$(ECO_RTL_FILES)' EQUIV_STAGES=build/eco/synth/hints \
       EQUIV_DIR=build/eco/equiv
   make equiv THREADS=4 EQUIV_NETLIST=build/eco/join/nautical_cc.v \
       EQUIV_RTL_FILES=build/eco/join/nautical_cc_ungated.v EQUIV_REF_PARAMETERS= \
       EQUIV_DIR=build/eco/equiv-gates

Both proofs hold with ``scan_en`` and ``scan_mode`` at 0, with an x of the RTL
free to take any value, and without checking glitches on clocks and resets, as
in ``make equiv``. The copy leaves out the test pins of the inferred gates, so
it equals the joined netlist only with ``scan_en`` at 0. Together the proofs
cover every value of ``WEIGHTS``.

=====  ===========  =========  ===================
Proof  Result       Exit code  Time with 4 threads
=====  ===========  =========  ===================
1      equivalent   0          3 min 23 s
2      equivalent   0          83 s
=====  ===========  =========  ===================

The join is made on frozen synthesis, not on the routed netlist. The routed
netlist is equal to frozen synthesis by the frozen sign-off, and the connection
check runs on the routed or placed netlist.

Proof 1 was also run on the ungated copy of a joined netlist made from a copy of
the list with the QN nets of ``final_sum[0]`` and ``final_sum[1]`` of lane 2
swapped. The checker found no proof and exited with 2, which fails the rule. It
reported no counterexample either.

The routed ECO netlist, ``build/eco/flow/6_final.v``, is proved equal to the
joined netlist with ``make equiv-eco-final``, under the same conditions with
the scan outputs taken off both sides. With the proofs above it takes the
routed netlist to the patched RTL, and ``make own-checks-eco`` runs it with the
direct proof of ``make equiv-eco-logic``.
Against the patched RTL directly, the checker found no partner for 639 of
the routed netlist's registers and ended undecided. The routed proof took
about 90 s with 4 threads. On the joined netlist with the two swapped bits
above as reference it ended without a proof (exit 2), naming
``g_lane[2].u_lane.total[0]``.

The testbench with its error weights parts was run on the patched RTL in the
simulator that sign-off uses for it, with the 12 runs of the change's sign-off
configuration, and all 12 passed. The weighted workload kept latency 133
cycles and interval 16.0. No simulation was run on the joined netlist.

``check_connections.py`` checks names, directions, counts and clocks only. The
list with the two swapped bits above passes it, and only the proof rejects it.

Open items
==========

* The 94 added flops are plain flops. The layout step has to swap them for
  scan flops and stitch them. Six of them (``u_cfg_port.req_wdata[15:10]``)
  are on cfg_clk.
* ``cfg_wdata[15:10]`` have no input buffer in the frozen layout, because
  nothing read them.
* The port budgets of ``cc_eco_weights.sdc`` are estimates. The timing of the
  joined layout is checked only by sign-off.
* ``make equiv-eco-logic`` still runs the direct proof, which ends with exit 2
  on the gated netlist, and it points ``EQUIV_STAGES`` at
  ``build/eco/synth/stages``, which lacks the request to take clock gates as
  enables. A value of ``EQUIV_STAGES`` given on the make
  command line does not reach its inner call. Its rule has to write the ungated
  copy and run the two proofs above, the first with
  ``EQUIV_STAGES=$(ECO_BUILD)/synth/hints``.
* The routed proof and its run with the swapped bits were made before frozen
  synthesis inferred clock gates, and have to be made again on the new routed
  netlist.
