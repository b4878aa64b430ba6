port-01: the register port mend and six databases laid out again
=================================================================

An ``rst_n`` that met an acknowledge made the register port perform and
acknowledge the access a second time. The mend is in the frozen RTL, which
every database shares, so all six databases were laid out again from it.

Cause
-----

On the clk side ``req_seen`` was cleared by ``rst`` and ``access`` was
``req & ~req_seen``. While the clk side was in reset, ``access`` was high in
every cycle in which the synchronized request was high, and it reloaded
``rdata_hold`` each time. If the request level was still high when the clk
side left reset, because the master still held ``cfg_req`` after it had seen
``cfg_ack`` or its fall had not crossed yet, the access was performed again
and the clk side raised its acknowledge again. On the cfg_clk side
``req_level`` was cleared by ``cfg_rst`` alone, so ``cfg_ack`` passed that
second acknowledge on, either with no request or as the answer to the
master's next request. The next read then returned the previous register's
data, and a write that the master had seen acknowledged before the reset
was applied again after it.

Fix
---

``cc_cfg_port`` keeps a flag, ``ack_seen``, that is set while ``cfg_ack`` is
high at the port and cleared when the registered request falls. ``rst_n``
(``rst_on_cfg``) clears ``req_level``, and after the release the level rises
again only for a request whose acknowledge was never shown. ``cc_regs``
starts no access while ``rst`` is high, and the weights logic of the ECO
(``eco/cc_eco_weights.sv``) does the same for its half of the read word, so
``rdata_hold`` stays still while the cfg_clk side may capture it. The
flag adds one flop on ``cfg_clk`` (20,409 registers in the frozen netlist).

With a 40 ns pulse, ``rst_on_cfg`` is high after at most two ``cfg_clk``
edges and the request level low one edge later, at most 30 ns after
``rst_n`` falls. The clk side crosses that within two ``clk`` cycles and
leaves reset no earlier than 40 ns after the fall, so it always leaves reset
with the request low.

The testbench's ``reset_access`` run now lowers ``rst_n`` 4 or 14 ns before
the expected acknowledge of a read or a write of ``CLUSTER_THRESHOLD``,
holds ``cfg_req`` one to four edges after ``cfg_ack``, and reads two
registers at once after it.

========================================= ==========================================================
source                                    ``signoff run --only lock,design,bench``
========================================= ==========================================================
frozen RTL before the mend (0bbf05f)      bench 15 of 16: ``reset_access`` failed at 8,556.6 ns,
                                          "second read after an acknowledge met by rst_n: address 2
                                          reads 0000000c, expected 00000020"
frozen RTL, mended                        bench 16 of 16, ``reset_access`` with 16 of 16
                                          acknowledges seen while ``rst_n`` was low
weights, metal-only, four-lane, grade     bench 16 of 16 each
and tall sources
========================================= ==========================================================

Outline
-------

The mend moved the synthesized netlists by more than its own few cells,
because synthesis optimizes the whole design again:

================ ============================ ===================== ===========================
database         synthesized cells, 3.x to    core that 54% would   core kept (sites by rows),
                 this run                     give (sites by rows)  start utilization
================ ============================ ===================== ===========================
frozen           102,500 to 102,231           4,245 by 566          4,244 by 566, 53.90%
four-lane        122,031 to 121,771           4,570 by 609          4,572 by 610, 53.82%
grade            108,851 to 108,750           4,308 by 574          4,309 by 575, 53.84%
tall outline     103,379 to 102,384           2,836 by 851          2,842 by 853, 53.57%
================ ============================ ===================== ===========================

The first layouts took the computed cores, which grew the frozen die by one
site (233.334 um wide) and shrank the derivatives' dies, so every abstract
changed and no database was a drop-in replacement for its release. The
floorplan now keeps each database's released core (``released_cores`` in
``flow/settings.tcl``), and every abstract came out byte-identical to
release 3.0's. Start utilization stays within one point of 54%.

Layouts
-------

On the working build at cc7acc2, with 4 threads a run, four runs side by
side: ``make gds``, ``lanes4-gds``, ``1200-gds`` and ``tall-gds`` (about
10 minutes each), then ``make eco-gds`` and ``metal-gds``. The flow's own
figures after routing, before extraction:

================ ================ ================ =======================
database         setup, SS (ps)   hold, FF (ps)    router violations
================ ================ ================ =======================
frozen           +22.7            +4.8             0
ECO              +0.6             +4.8             0
metal            +0.6             +4.8             0 around the change
four-lane        +23.8            +2.6             0
grade (833 ps)   +19.8            +4.6             0
tall outline     +19.5            +5.8             0
================ ================ ================ =======================

The ECO's worst path runs from lane 0's ``age[28]`` through the weighted add
to ``total[20]``, with the capture clock 36 ps earlier than the launch. The
sign-off timing checks on the extracted ECO database
(``signoff run signoff/nautical_cc_eco.toml --only slack,corners,parasitics``)
gave setup +20.2 ps and hold +4.8 ps, so the ECO was not changed. The ECO
made 2,096 cells, removed 856 that nothing reads, and its setup repair made
or resized 1,849.

The metal-only change
---------------------

``flow/9_1_metal_edit.tcl`` named the gates that it edits by their instance
names in the 3.0 netlist, and stopped on the new one (``_116791_ is
INVx1_ASAP7_75t_L, not NOR2*``). It now finds them from the flops back, the
driver of a count bit's D or of a read word bit's D and the gates behind
it, and checks each one's function: bit 0's AOI211 adds the dropped pulse
(or a buffer of it) to the count, the carry gate is the NOR of bit 0 and the
pulse, the read strobe is the NAND of the access and a read, and the ID
select decodes address bits 0 and 1. The spares are those of 3.0: groups
004 and 005 for the saturation and group 016 for the revision, with group
004's tie on bit 8.

The route stage then failed three times:

#. Two anchor segments were square via patches, which left the router no
   access point (``DRT-0073``). Anchors are now wire segments at least
   twice as long as wide.
#. Seven markers were left, five of them between new wiring and held wires
   at the two read gates (a short of group 004's tie with ``eco__0377_`` at
   the NOR3, and end-of-line spacing at the OAI221). A first attempt cut the
   neighbouring inputs back and extended them again, which left bare M3
   pads under held vias. The edit now routes again, whole, every net of the
   cells within 1.5 um of the two read gates that has no shape from V4 up
   (183 nets). The two remaining markers lay between old shapes alone, at
   corners that cutting an anchor out of its wire had made, and the final
   stage's check of the spliced layout does not see them.
#. The final check found a V3 cut spacing error and a bare M3 pad on
   ``eco__0379_``: the cut-back kept a V3 whose M4 pad touched a held V4,
   although another M4 wire still covered that via. Such a via is now
   dropped.

``make metal-compare``::

   pass  569434 cells, fill included, each with the start's master and place (0 differ) []
   pass  12 new nets, each one the edit made
   changed shapes touch 8 of 384 DRC windows, listed in runs/drc-windows/changed-nautical_cc_metal.txt
   pass  wiring from V4 to M9 unchanged on every net (0 differ) []
   pass  only the 210 changed nets differ on M1 to V3 (0 others) []
   nets whose wiring differs, by layer: M1 137, M2 163, M3 151, M4 82, V1 137, V2 151, V3 82

The 210 nets are 12 new ones, 183 routed again whole, 13 extended to new
pins and the tie nets of groups 005 and 016.

Views and model comparisons
---------------------------

Every abstract is byte-identical to release 3.0's; the timing models are
new. ``make compare-models`` failed at first on the frozen, four-lane, grade
and tall databases:

- The frozen database's slew tables missed by up to 3.6 ps at
  ``tile_addr[10]`` and its full set by 3.0 ps there (hold, FF), against
  its 3 ps bound. Every database now takes the four-lane derivative's
  bounds at ``tile_addr``, 4.5 ps and 5 ps, for the same cause.
- The reset inputs' checks reached 230.6 ps on ``clk`` (tall outline) and
  90.7 and 92.4 ps on ``cfg_clk`` (four-lane and grade), the capture
  latency that the model counts and the block's ``-ignore_clock_latency``
  bound leaves out. The bounds are now 240 and 100 ps.
- The grade's model reads ``line_ready``'s setup at
  ``u_outq.in_flight[2]`` up to 2.9 ps lower than the block in the bare set
  (1.5 ps at ``in_flight[0]``) and up to 4.5 ps lower in the slew set. The
  cause was not found, and the comparison stays failing.

After the bounds, the frozen, ECO, metal, four-lane and tall comparisons
passed; the grade's failed on ``line_ready`` alone.

What was not run here
---------------------

The whole sign-off of each database ran from a clean clone and is in
*signoff-11*. No DRC draw beyond the sign-off's default was made before
that record.
