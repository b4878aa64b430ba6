======================
Nautical-CC interface
======================

Nautical-CC takes tiles on the tile port, one pixel a beat, and returns one
512-bit line for each good tile on the line port, in four beats and in the
order in which the tiles arrived. Both ports run on ``clk`` and use
valid/ready handshakes: a beat is transferred at a rising edge of ``clk`` at
which valid and ready are both high. The register port runs on ``cfg_clk``,
which is asynchronous to ``clk``, with a four-phase request/acknowledge
handshake. What the block does with a tile is specified in *Nautical-CC
plan*, sections Function and Line format, and the reference model gives the
expected line of every tile bit for bit.

This document gives what you see at the ports, enough to write a testbench
from. Timing budgets at the block boundary are in *Nautical-CC integration
notes*.


Ports
=====

Every output is driven from a register through at most one gate. Every input
goes straight into a register, with two exceptions: ``line_ready`` drives the
load enable of the line output registers, and ``tile_valid`` and
``tile_last`` also feed the beat counter and the next-state logic of the
``tile_ready`` register directly.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 12 58

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 909 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - reset of the cfg_clk domain, active low
   * - ``tile_valid``
     - in
     - 1
     - clk
     - the source offers a beat
   * - ``tile_ready``
     - out
     - 1
     - clk
     - the block accepts the beat offered
   * - ``tile_data``
     - in
     - 128
     - clk
     - one pixel. Sample ``s`` is in bits ``32s+31..32s``, and each sample
       holds R in 7:0, G in 15:8, B in 23:16 and A in 31:24.
   * - ``tile_last``
     - in
     - 1
     - clk
     - high with pixel 15, the last beat of a tile
   * - ``tile_addr``
     - in
     - 34
     - clk
     - line address, sampled with pixel 0
   * - ``line_valid``
     - out
     - 1
     - clk
     - the block offers a beat of a line
   * - ``line_ready``
     - in
     - 1
     - clk
     - the slice accepts the beat offered
   * - ``line_data``
     - out
     - 128
     - clk
     - beat ``b`` carries line bits ``128b+127..128b``
   * - ``line_addr``
     - out
     - 34
     - clk
     - the line's address, the same on all four beats
   * - ``line_last``
     - out
     - 1
     - clk
     - high on beat 3
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - four-phase request
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read, stable while ``cfg_req`` is high
   * - ``cfg_addr``
     - in
     - 6
     - cfg_clk
     - register address, stable while ``cfg_req`` is high
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - write data, stable while ``cfg_req`` is high
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - read data, valid while ``cfg_ack`` is high after a read, 0 while
       ``cfg_ack`` is low
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, low in functional mode
   * - ``scan_in``
     - in
     - 9
     - clk, cfg_clk
     - chains 0 to 7 on clk, chain 8 on cfg_clk, low in functional mode
   * - ``scan_out``
     - out
     - 9
     - clk, cfg_clk
     - chain outputs, ANDed with ``scan_en``, so 0 in functional mode

In functional mode ``scan_en``, ``scan_mode`` and ``scan_in`` are low. In the RTL, before the chains are stitched,
``scan_out`` is tied to 0.


Tile port
=========

A tile is 16 beats, one pixel a beat, in raster order: beat ``k`` of a tile
is pixel ``k``, with ``p = 4y + x``. ``tile_addr`` is sampled with pixel 0
and ignored on the other beats. Only transfers count. The source may lower
``tile_valid`` between any two beats, and the block takes nothing while it is
low.

Framing
-------

A tile is good when its 16th beat has ``tile_last`` high and beats 1 to 15
have it low. Only good tiles produce lines, and lines leave in the order in
which the good tiles arrived. Every other tile is dropped and counted in
``STATUS``:

* Short tile. ``tile_last`` comes on beat ``k`` before the 16th. The ``k``
  beats, the last one included, are dropped, and the next beat is pixel 0 of
  a new tile.
* Long tile. The 16th beat comes without ``tile_last``. The tile is dropped,
  and the following beats are accepted and discarded up to and including the
  next beat with ``tile_last``. The beat after that is pixel 0.

.. list-table:: Framing examples
   :header-rows: 1

   * - beats sent
     - result
   * - 16, ``tile_last`` on beat 16
     - good tile, one line
   * - 5, ``tile_last`` on beat 5
     - short tile, dropped and counted once, the next beat is pixel 0
   * - 1, ``tile_last`` on beat 1
     - short tile of one beat, dropped and counted once
   * - 20, ``tile_last`` on beat 20
     - long tile, dropped and counted once at beat 16, beats 17 to 20
       discarded, the next beat is pixel 0
   * - the 10 beats left of a tile that ``rst_n`` cut after pixel 5, with
       ``tile_last`` on the last one
     - short tile, dropped and counted, then framing is back in step

tile_ready
----------

``tile_ready`` changes only between tiles, that is in the cycle after a
transfer that ends a tile (the 16th beat, or a beat with ``tile_last``),
after the last discarded beat of a long tile, or while no tile is open. It
also falls when a reset asserts. It stays high from pixel 0 until the beat
that ends the tile, and while beats are being discarded.

Between tiles, ``tile_ready`` is low while no raw slot is free for the next
tile and high while one is. The block holds 16 raw slots and 32 output credits. With the line
port stalled from an empty block, it accepts 48 good tiles and then holds
``tile_ready`` low before the 49th, without losing any of them. Once lines leave again, credits
return, tiles move on and ``tile_ready`` rises at the next tile boundary.


Line port
=========

A line is four beats, beat 0 first. Beat ``b`` carries line bits
``128b+127..128b`` on ``line_data``. ``line_addr`` is the tile's
``tile_addr`` on all four beats, and ``line_last`` is high on beat 3 only.
The line format is in *Nautical-CC plan*, section Line format.

Once ``line_valid`` is high, it stays high with the same beat until
``line_ready`` is high. ``line_valid`` may be low between beats and between
lines, so a testbench checks order and content, not spacing. With
``line_ready`` held high, the four beats of a line normally leave on
consecutive cycles. The slice may hold ``line_ready`` low for any time and
on any beat, and nothing is lost or repeated.

The latency bound and the sustained rate of one tile every 16 cycles are
given in *Nautical-CC plan*, section Pipeline. The testbench's sustained
workload run measures both. The 1,200 MHz grade ``nautical_cc_1200`` has the
same pipeline, so its latency is the same 133 cycles (about 111 ns at
833 ps) and its interval 16 cycles.


Registers
=========

The registers sit in the clk domain. ``cfg_addr`` selects one of 64
addresses. Bits that a register does not define read 0, and writes to them
are ignored. Writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 6 20 40 22 12

   * - addr
     - name
     - bits
     - reset
     - access
   * - 0
     - ``ID``
     - 7:0 ``LANES``, 15:8 revision (0x01, and 0x02 in ``nautical_cc_metal``), others 0
     - 0x0000_0104 at ``LANES`` = 4
     - read only
   * - 1
     - ``CONTROL``
     - ``LANES-1:0`` lane enable mask, others read 0
     - every implemented lane set (0x0000_000F at ``LANES`` = 4)
     - read/write
   * - 2
     - ``CLUSTER_THRESHOLD``
     - 9:0 threshold
     - 32 (0x0000_0020)
     - read/write
   * - 3
     - ``PARTITION_THRESHOLD``
     - 9:0 ``T1``, 25:16 ``T2``
     - ``T1`` = 160, ``T2`` = 320 (0x0140_00A0)
     - read/write
   * - 4
     - ``STATUS``
     - 11:0 good tiles accepted, 23:12 lines sent, 31:24 tiles dropped
     - 0
     - read only
   * - 5
     - reserved
     - reads 0, writes ignored
     -
     -
   * - 6 to 63
     - unmapped
     - read 0, writes ignored
     -
     -

Each ``STATUS`` field counts modulo its width and wraps, except the tiles
dropped field of the metal-only ECO database ``nautical_cc_metal``, which
stops at 255 as *Nautical-CC metal-only ECO*, section Function, specifies. A good tile is
counted when its 16th beat is accepted, a line when its last beat is
transferred, and a dropped tile once for each short or long tile.

A write to ``CONTROL``, ``CLUSTER_THRESHOLD`` or ``PARTITION_THRESHOLD``
applies to the tiles launched after the access is performed on the clk side,
and ``cfg_ack`` rises after that. The settings are copied into each tile when
it is launched, so a write never splits a tile. If ``CONTROL`` holds no
implemented lane, lane 0 alone is used, while a read of ``CONTROL`` still
returns the value written.

Address 5 is reserved for a later register. The frozen testbench does not
access it.

The lane count is read from ``ID``. Release 2.0 has three lanes, so its
``ID`` reads 0x0000_0103 and its ``CONTROL`` resets to 0x0000_0007. The
four-lane derivative ``nautical_cc_lanes4`` reads 0x0000_0104 and resets
``CONTROL`` to 0x0000_000F, and its address 5 holds ``WEIGHTS`` as in
`Error weights ECO`_. The 1,200 MHz grade ``nautical_cc_1200`` reads and
resets as the 2.0 ECO database, with ``WEIGHTS`` at address 5. The metal-only
ECO database ``nautical_cc_metal`` reads 0x0000_0203 and otherwise resets as
the ECO database.


Register port
=============

An access is a four-phase handshake on ``cfg_clk``:

#. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises
   ``cfg_req``. All three stay stable while ``cfg_req`` is high.
#. The block performs the access once in the clk domain and raises
   ``cfg_ack``. After a read, ``cfg_rdata`` holds the data while ``cfg_ack``
   is high.
#. The master lowers ``cfg_req``, and the block then lowers ``cfg_ack``.
   The master may raise ``cfg_req`` again only after ``cfg_ack`` is low.

``cfg_rdata`` is 0 while ``cfg_ack`` is low. After a write its value while
``cfg_ack`` is high has no meaning, and a testbench ignores it.

The request crosses to clk and the acknowledge crosses back, each through a
2-flop synchronizer. The cfg_clk side registers the inputs and raises a
request level when ``cfg_req`` is high and the synchronized clk-side
acknowledge is low, and clears it when ``cfg_req`` is low. ``rst_n`` also
clears it, and after the release it rises again only for a request whose
``cfg_ack`` was never high at the port. The clk side performs the access on
the rising edge of the synchronized request, never while it is in reset,
holds the read data in a register and raises its acknowledge level, which it
clears when the synchronized request falls. The held data therefore changes
only when an access starts, never while the cfg_clk side may capture it. On the cfg_clk side, ``cfg_rdata`` is
loaded from the held data when the synchronized acknowledge rises, and
``cfg_ack`` follows it. ``cfg_ack`` therefore rises a few ``cfg_clk`` cycles
after ``cfg_req``, by a number that depends on the phase of the two clocks,
and falls as long after ``cfg_req`` falls. A testbench waits on the levels
and counts no cycles.


Resets
======

Each reset pin is synchronized separately in every domain that uses it, for
assertion and for release. The pin must be sampled low at two rising edges of
a domain's clock, and from the third edge that domain is in reset. Its
ready, valid and acknowledge outputs are forced low just after the second
edge, so no transfer takes place at the third edge or later. A beat transferred at
the first or second edge is lost with the rest of the domain's state. Release
takes two edges in the same way. ``rst_n`` reaches both domains, so
``cfg_ack`` is held low by either reset. The minimum pulse width is given in
*Nautical-CC integration notes*, section Resets.

While ``rst_n`` is low, ``tile_ready`` and ``line_valid`` are low and
``cfg_ack`` stays low. After release, every setting has its reset value,
``STATUS`` is 0, no tile or line is held, the tags start again at 0, and the
next beat accepted on the tile port is pixel 0 of a new tile.

While ``cfg_rst_n`` is low, ``cfg_ack`` and ``cfg_rdata`` are low and the
port's request is dropped. The clk domain, its settings and ``STATUS``, and
the traffic on both data ports are not affected.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
one port or one resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A write to ``CONTROL``, ``CLUSTER_THRESHOLD`` or
       ``PARTITION_THRESHOLD`` while tiles flow
     - Every tile uses one complete set of settings, old or new, never a mix.
       A tile whose line was sent before ``cfg_req`` rose used the old
       values. A tile whose pixel 0 is transferred after ``cfg_ack`` rose
       uses the new ones. A tile in between may use either, and its line
       must match the model with one of the two sets.
   * - A read of ``STATUS`` while tiles and lines flow
     - Each field is sampled once, at the clk-side access. It is at least
       the count of events completed before ``cfg_req`` rose and at most the
       count completed before ``cfg_ack`` rose, modulo the field width.
   * - Two requests, one after the other, to the same or different
       addresses
     - The second waits for the first four-phase handshake to end, so
       accesses are performed in the order issued. A read after a write to
       the same register returns the written value (undefined bits read 0).
   * - A request raised in the first cycle after ``cfg_ack`` has fallen
     - Accepted. The block starts it only after the previous acknowledge has
       also fallen on the clk side.
   * - A write to ``ID``, ``STATUS``, address 5 or an unmapped address
     - Ignored. The acknowledge follows as for any write.
   * - A read of address 5 or of addresses 6 to 63
     - Returns 0.
   * - ``CONTROL`` written with no implemented lane set (0, or only bits at
       ``LANES`` and above)
     - Tiles launched afterwards use lane 0 alone. ``CONTROL`` reads back
       0.
   * - The line port stalled while tiles keep coming
     - 48 good tiles are accepted, then ``tile_ready`` stays low at the next
       tile boundary until credits return. No tile is lost.
   * - ``rst_n`` asserted in the middle of a tile
     - The tile and every other tile held are dropped without a line. The
       source, which was not reset, may finish its tile after release. Those
       beats form a short tile, which is dropped and counted, so the tiles
       dropped field then reads 1 if nothing else was dropped. If the cut
       tile was a long tile, its remaining beats are framed from pixel 0 like
       any others, so 16 of them ending with ``tile_last`` form a good tile
       and give a line. The next tile is framed from pixel 0.
   * - ``rst_n`` asserted in the middle of a line
     - The line is cut and ``line_valid`` falls. The slice must treat the
       block's reset as a reset of its own line port, discard the partial
       line and clear its beat count. The first line after release starts
       at beat 0.
   * - ``rst_n`` asserted during a write
     - The access waits with ``cfg_ack`` low and is performed after the
       release, on the cleared registers, so the write takes effect. A write
       that had been performed before the reset is cleared and performed
       again. A write whose ``cfg_ack`` the master saw before ``rst_n``
       forced ``cfg_ack`` low is complete, and the reset clears it.
   * - ``rst_n`` asserted during a read
     - The access waits with ``cfg_ack`` low and is performed after the
       release. It returns the reset value or, for ``STATUS``, the count
       reached by then. A read whose ``cfg_ack`` the master saw before
       ``rst_n`` forced ``cfg_ack`` low is complete and gets no second
       acknowledge.
   * - ``cfg_rst_n`` asserted during a write
     - The request is dropped and ``cfg_ack`` stays low. The write may or
       may not have been performed on the clk side, depending on whether the
       request had crossed. The master repeats the access after release.
   * - ``cfg_rst_n`` asserted during a read
     - The request is dropped and no data is returned. The registers are
       unchanged. The master repeats the access after release.
   * - A request in the first cycle after ``rst_n`` is released
     - Waits with ``cfg_ack`` low until both domains are out of reset, then
       completes on the reset values.
   * - A request in the first cycle after ``cfg_rst_n`` is released
     - Waits until the acknowledge of the dropped request has fallen on the
       clk side, then completes normally.
   * - ``rst_n`` and ``cfg_rst_n`` asserted together
     - Both domains are reset as above. The first access after release
       completes on the reset values.


Error weights ECO
=================

On the ECO design, address 5 holds ``WEIGHTS``, the per-channel error weights
specified in *Nautical-CC error weights ECO*. Every other register, every
port and every rule above stays as it is, except where address 5 is
reserved in `Registers`_ and `Requests that meet`_.

.. list-table::
   :header-rows: 1
   :widths: 6 20 40 22 12

   * - addr
     - name
     - bits
     - reset
     - access
   * - 5
     - ``WEIGHTS``
     - 3:0 ``wR``, 7:4 ``wG``, 11:8 ``wB``, 15:12 ``wA``, others 0
     - every weight 1 (0x0000_1111)
     - read/write

With the reset value every line is the frozen design's line. ``rst_n``
returns ``WEIGHTS`` to it with the other settings, and ``cfg_rst_n`` alone
keeps the value.

A write to ``WEIGHTS`` takes effect later than a write to the other
settings. Those are copied into a tile at launch, while the weights are
copied when the tile's lane totals are combined, about 105 cycles later, and
held for the whole combine. Every tile therefore uses one complete value. A
tile whose line was sent before ``cfg_req`` rose uses the old value, and a
tile whose pixel 0 is transferred after ``cfg_ack`` rose uses the new one.
When you check the lines around a write, accept either value for the tiles in
between, with every old one ahead of every new one in line order.

The outcomes of a write during a combine, of writes to ``WEIGHTS`` and
another setting close together, of a read back and of each reset during a
write are listed in *Nautical-CC error weights ECO*, section Requests that
meet.
