================================
Nautical-CC metal-only ECO
================================

The metal-only ECO is the first change to the block that is made in the
metal layers alone, on the release 3.1 ECO database, with spare gates that
the base layers carry since release 3.0. It is delivered as the database
``nautical_cc_metal``, a third database of the shipping pair. Its function
is the error weights ECO's (*Nautical-CC error weights ECO*) with two
changes to the register block, and nothing else: the ports, the line
format, the other registers, the throughput and the latency stay as they
are.


Function
========

Dropped-tile count
------------------

The dropped-tile field of ``STATUS`` (bits 31:24) counts up to 255 and then
stays at 255. A read after 256 or more drops therefore still shows that
tiles were dropped, where the ECO block would show the count modulo 256,
which reads 0 after exactly 256. Each short or long tile is still counted
once, as *Nautical-CC interface*, section Framing, says; a drop that comes
while the field reads 255 leaves it at 255.

The good-tile field (bits 11:0) and the line field (bits 23:12) still count
modulo their width and wrap.

Revision
--------

The revision field of ``ID`` (bits 15:8) reads 0x02, so ``ID`` reads
0x0000_0203 with the three lanes of this database. Software tells the
metal change from the ECO block, which reads 0x0000_0103, by this field.

Resets
------

The saturated count is cleared only by ``rst_n``, like every other
``STATUS`` field:

.. list-table:: The dropped-tile field across resets
   :header-rows: 1
   :widths: 40 60

   * - event
     - dropped-tile field afterwards
   * - ``rst_n`` asserted and released between tiles
     - 0
   * - ``rst_n`` asserted in the middle of a 16-beat tile, the source then
       finishes the tile it was sending
     - 1 once the rest of the cut tile has been accepted: after the release
       the remaining beats form a short tile, which is dropped and counted,
       as *Nautical-CC interface*, section Resets, says for every release
   * - ``cfg_rst_n`` alone
     - unchanged, 255 if it was 255: that reset reaches only the register
       port's ``cfg_clk`` side
   * - further drops at 255
     - 255

A register access in the first cycle after either reset is served as in
the ECO block.


Implementation
==============

RTL
---

``eco/metal_rtl.patch`` applies to the RTL with the error weights patch. It
changes only ``cc_regs.sv``:

* ``REVISION`` is 0x02.
* The dropped-tile count adds ``dropped_pulse & ~&dropped_count``: the
  increment stops when all eight bits are one.

Every register keeps its name and no register is added, so the change is a
change of the logic between existing registers.

Testbench
---------

``eco/metal_tb.patch`` applies to the testbench with the error weights
patch. It changes the revision that the start-up check of every run and the
register model expect to 0x02, lets the model's dropped-tile field stop at
255, and adds a saturation part that a run takes with ``+saturation``. The
bench runs it after the framing test (``+test=framing +saturation``), because
sign-off allows twelve runs and the bench already has twelve. The part first
lets the traffic drain and resets the block between tiles, then drops 416
tiles of one to twenty beats among good ones, and reads ``STATUS`` after 254,
255, 256, 316 and 416 drops. It then checks the reset cases of the table
above, each with a ``STATUS`` read in the first ``cfg_clk`` cycle after the
release. ``make metal-rtl`` copies the sources and applies both patches in
turn to copies under ``build/metal``.

Layout
------

The change is made on the routed ECO database by connecting spare gates
of the groups nearest to ``u_regs``. No cell is added, removed, moved or
resized, and only the wires on M1 to M4 and their vias change. The layout
stage, the nets it changes and the spares it uses are described in
*Nautical-CC hand-off notes*, section Metal-only ECO.
