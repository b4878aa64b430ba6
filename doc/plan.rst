=================
Nautical-CC plan
=================

Nautical-CC compresses multisampled color tiles at a fixed ratio of 4:1 on
the write path into the system cache. A tile is 4 x 4 pixels with four
samples a pixel in RGBA8, 2,048 bits in all. It enters on a 128-bit
valid/ready port at one pixel a cycle and leaves as one 512-bit line, in four
beats with its address, on a second 128-bit valid/ready port. Lines leave in
the order in which their tiles arrived.

The block is one flat ASAP7 design at 1.1 GHz (909 ps) with about 50,000
standard cells and 16 register-file macros at ``LANES`` = 4. It accepts one
tile every 16 cycles, and every unit has an initiation interval of 16 cycles.
Each pixel's four samples are first folded into at most two colors and a
coverage mask. The tile's colors are then split into up to four partitions,
each with an endpoint pair, and two refinement passes fit the endpoints by
least squares. Every lane then quantizes the tile under its own split of the
512 bits between coverage, endpoints and indices, and measures the squared
error. The lane with the smallest error wins, and its encoding is sent.

The top module is ``nautical_cc``. Its parameter ``LANES`` (3 to 5, default
3, set from the first synthesis as below) sets the number of lanes, which is also the number of modes tried for each
tile. Throughput does not depend on it. The register port runs on its own
10 ns clock ``cfg_clk``, which is asynchronous to ``clk``. The ports and
registers are specified in *Nautical-CC interface*, and the clocks, resets,
port budgets and views that the chip sees in *Nautical-CC integration notes*.

::

   tile port (west)                                         line port (east)
        |                                                          ^
        v                                                          |
     ingest --------------------> address FIFO (48) ----------> output
        |                                                          ^
        v                                                          |
     raw 0..3                                                  queue 0..3
        |                                                          ^
        v                                                          |
     clustering --> seeding                                      packer <----- mode select
        |              |                                           ^               ^
        v              v                                           |               |
        R1 ------> refine 1 --> R2 --> refine 2               trial 0..3           |
                                          |                        ^               |
                                          v                        |               |
                                       L0, L1 ---------------> lanes 0..3 ---------+

   register port (south, cfg_clk) --> synchronizers --> registers (clk)
                                                        settings copied at launch

Function
========

Pixels arrive in raster order, pixel ``p = 4y + x`` (``x = p mod 4``,
``y = p div 4``). Sample ``s`` of a pixel is a color of four 8-bit channels
R, G, B and A. The bit layout on the tile port is given in *Nautical-CC
interface*, section Ports.

The arithmetic below is exact integer arithmetic. The reference model in the
repository implements it bit for bit, and where this text and the model
disagree, the model decides and the difference is to be reported.

Clustering
----------

Clustering works on one pixel at a time. The distance between two samples is
the sum of the absolute channel differences (0 to 1020)::

   dist(a, b) = |Ra - Rb| + |Ga - Gb| + |Ba - Bb| + |Aa - Ab|

The six sample pairs are taken in the order k = 0 to 5: (0,1), (0,2),
(0,3), (1,2), (1,3), (2,3). The pair (a, b) with a < b and the largest
distance ``dmax`` is picked, and the lowest k wins a tie.

If ``dmax <= CLUSTER_THRESHOLD`` the pixel keeps one color. Both colors are
set to the rounded mean of the four samples, and the mask is 0::

   c0 = c1 = (s0 + s1 + s2 + s3 + 2) >> 2      per channel

Otherwise sample ``s`` takes color 1 (mask bit ``s`` = 1) when
``dist(s, b) < dist(s, a)``, and color 0 otherwise, so sample ``a`` has
color 0 and sample ``b`` color 1. With ``n1`` the number of set mask bits and
``n0 = 4 - n1``, each color is the rounded mean of its ``n`` samples
(``n`` is 1, 2 or 3)::

   c = floor((sum + floor(n/2)) / n)           per channel

For ``n = 3`` this is ``floor((sum + 1) / 3)``, which equals
``((sum + 1) * 683) >> 11`` for every ``sum <= 765``, so no divider is
needed.

The clustered word of a pixel holds color 0 in bits 31:0 and color 1 in bits
63:32 and is written to R1. The 4-bit mask stays in flops. Clustering reads
pixel ``p`` only after ingest has written it, and a valid bit travels with
each pixel through clustering and seeding, so a pause on the tile port only
delays the tile.

Seeding
-------

Seeding watches the clustered stream and needs no memory. It projects every
color onto four fixed signed axes::

   X0 = R + G + B
   X1 = R - B
   X2 = 2G - R - B
   X3 = A

The quadrant of pixel ``p`` is ``q = 2 * (y >> 1) + (x >> 1)``. For each
quadrant and axis, seeding keeps the minimum value with its color and the
maximum value with its color, over the quadrant's colors in stream order:
pixels in increasing ``p``, color 0 before color 1, and both colors always
count, including equal ones. A later color replaces the minimum only if its
value is strictly smaller, and the maximum only if strictly larger, so the
first occurrence wins a tie.

The regions are whole = {q0, q1, q2, q3}, left = {q0, q2}, right = {q1, q3},
top = {q0, q1} and bottom = {q2, q3}. A region's minimum (maximum) on an axis
is the smallest (largest) of its quadrants' values, and the lower quadrant
number wins a tie. The spread of a region on an axis is its maximum less its
minimum. The region's axis is the one with the largest spread, with the
lowest axis number winning a tie. ``S(region)`` is that spread, and the
region's endpoints are ``e0``, the minimum color on that axis, and ``e1``,
the maximum color.

The partition choice is made from three spreads::

   S1   = S(whole)
   S_LR = max(S(left), S(right))
   S_TB = max(S(top), S(bottom))

If ``S1 <= T1`` the choice is 0 (one partition). Otherwise the better split
is left/right when ``S_LR <= S_TB`` and top/bottom when not, and ``S2`` is
its value. If ``S2 <= T2`` the choice is that split (1 for left/right, 2 for
top/bottom). Otherwise the choice is 3 (quadrants).

.. list-table:: Partitions of each choice
   :header-rows: 1

   * - choice
     - partitions and their seed regions
     - partition of pixel ``p``
     - sizes in pixels
   * - 0
     - 0 = whole
     - 0
     - 16
   * - 1
     - 0 = left, 1 = right
     - ``x >> 1``
     - 8, 8
   * - 2
     - 0 = top, 1 = bottom
     - ``y >> 1``
     - 8, 8
   * - 3
     - ``q`` = quadrant ``q``
     - ``q``
     - 4, 4, 4, 4

Unused partitions have both endpoints 0. The read order ``j = 0..15`` lists
the partitions in increasing number, and within a partition the pixels in
increasing ``p``. Every later unit works in this order, and ``p(j)`` denotes
the pixel at position ``j``.

Refinement
----------

Two passes with identical arithmetic follow seeding. Pass 1 reads R1 in read
order (address ``{tag[1:0], p(j)}``) and writes each word unchanged to R2 at
``{tag[1:0], j}``. Pass 2 reads R2 at ``{tag[1:0], j}`` for ``j = 0..15``
and writes each word unchanged to every L memory at the same address. Pass 1
refines the seeds, and pass 2 refines pass 1's endpoints. Each pass produces
new endpoints for every used partition.

For a used partition with endpoints ``e0`` and ``e1``, the signed difference
is ``d = e1 - e0`` per channel and ``L = sum d^2`` (0 to 260,100). Each pixel
of the partition contributes both its colors, in read order. For a color
``c``::

   proj = sum over channels of (c - e0) * d          (signed)
   idx  = 0                                          if L == 0
   idx  = [6*proj >= L] + [6*proj >= 3L] + [6*proj >= 5L]   otherwise

With ``a = 3 - idx`` and ``b = idx``, the pass sums over the partition's
colors::

   A = sum a^2    B = sum a*b    C = sum b^2
   X = sum a*c    Y = sum b*c                        (per channel)
   D = A*C - B*B

If ``D == 0`` the partition keeps its incoming endpoints on every channel.
Otherwise, per channel::

   N0 = 3 * (C*X - B*Y)
   N1 = 3 * (A*Y - B*X)
   q(N) = 0                                  if N < 0
   q(N) = min(255, floor((2N + D) / (2D)))   otherwise
   e0' = q(N0)    e1' = q(N1)

Unused partitions stay 0. The ranges are ``A, B, C <= 288``,
``D <= 82,944``, ``X, Y <= 24,480`` and ``|N| < 2^25``.

The solver is pipelined. It accepts one partition every 4 cycles with
double-buffered sums, because quadrant tiles deliver a partition every 4
cycles. Only the last partition's solve, at most 6 cycles, adds latency. A
pass can start a new tile 16 cycles after the previous one while that tile is
still being solved.

Lanes
-----

Lane ``k`` (``k = 0..LANES-1``) reads L memory ``k/2`` at
``{tag[1:0], j}``, ``j = 0..15``, so lanes ``2i`` and ``2i+1`` read the same
word in the same cycle. Its coverage kind and bit widths are given in the lane
table in `Line format`_.

Every endpoint channel value ``e`` of a used partition is quantized to
``EB`` bits, giving the stored value ``q`` and the value ``e'`` used for
rebuilding::

   EB = 8:   q = e                        e' = e
   EB = 7:   q = min(127, (e + 1) >> 1)   e' = (q << 1) | (q >> 6)

Unused partitions store ``q = 0``. For a used partition, ``d' = e1' - e0'``
per channel (signed) and ``L' = sum d'^2``. With ``M = 2^IB - 1``, the index
of a color ``c`` and its rebuilt color ``r`` are::

   proj = sum over channels of (c - e0') * d'
   idx  = 0                                        if L' == 0 or proj <= 0
   idx  = min(M, floor((2*proj*M + L') / (2*L')))  otherwise
   w    = idx + (idx >> (IB - 1))                  (0 to 2^IB)
   r    = (e0' * (2^IB - w) + e1' * w + 2^(IB-1)) >> IB      (per channel)

The lane mask ``m'`` of a pixel follows from the exact mask ``m`` that
clustering produced:

* exact: ``m' = m``.
* 2-bit code: the masks are code 0 = 0x0, 1 = 0xA (samples 1 and 3),
  2 = 0xC (samples 2 and 3) and 3 = 0x6 (samples 1 and 2). The code is the
  one at the smallest Hamming distance from ``m``, the lowest code on a tie,
  and ``m'`` is its mask.
* 1-bit code: the masks are code 0 = 0x0 and 1 = 0xA. The nearer one is
  taken, and code 0 wins a tie.

Every sample ``s`` of pixel ``p`` is rebuilt as ``r[m'_s]`` (``r0`` from
color 0's index, ``r1`` from color 1's) and compared with the clustered color
``c[m_s]``. Each channel's error is summed over the 64 samples::

   E_ch = sum over samples of (r[m'_s]_ch - c[m_s]_ch)^2     (each < 2^22)

The four channel sums are then added one channel a cycle, in the order R, G,
B, A, to the lane total ``E`` (below ``2^24``).

Mode select and packing
-----------------------

The enabled lanes are ``CONTROL[LANES-1:0]`` from the tile's settings. If
none of them is set, lane 0 alone is enabled. The winner is the enabled lane
with the smallest ``E``, and the lowest lane number wins a tie.

The packer reads the winner's 8 trial words, puts the winner's lane number
into bits 2:0 and the partition choice into bits 4:3 of word 0, and writes
each word ``w`` to the output queue. Word ``w`` belongs to beat ``b = w / 2``
as half ``h = w mod 2``, and goes to macro ``queue[(b mod 2)*2 + h]`` at
address ``{tag[4:0], b / 2}``.


Line format
===========

A line is 512 bits. Beat ``b`` on the line port carries bits
``128b+127`` to ``128b``, so beat ``b`` is queue words ``2b`` (bits 63:0 of
the beat) and ``2b+1`` (bits 127:64).

.. list-table:: Header
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - mode, the winning lane number
   * - 4:3
     - partition choice: 0 one, 1 left/right, 2 top/bottom, 3 quadrants

Each lane fills bits 5 and up with its own encoding and leaves bits 4:0 at 0
for the header. The fields follow one another without gaps, and every bit
above the last field is 0.

* Coverage field, ``COVW`` bits from bit 5. An exact lane stores ``m`` of
  pixel ``p`` at bits ``4p+3..4p`` of the field, a 2-bit lane the code at
  ``2p+1..2p`` and a 1-bit lane the code at bit ``p``.
* Endpoints, ``32*EB`` bits. Partition ``j`` (0 to 3), end ``e`` (0 for
  ``e0``, 1 for ``e1``) and channel ``ch`` (R, G, B, A as 0 to 3) sit at
  field offset ``((j*2 + e)*4 + ch) * EB``. Unused partitions are 0.
* Indices, ``32*IB`` bits. The index of color ``k`` of pixel ``p`` is number
  ``2p + k`` at field offset ``(2p + k) * IB``.

.. list-table:: Lane table
   :header-rows: 1

   * - lane
     - coverage
     - COVW
     - EB
     - IB
     - coverage bits
     - endpoint bits
     - index bits
     - total
   * - 0
     - exact masks
     - 64
     - 8
     - 5
     - 68:5
     - 324:69
     - 484:325
     - 485
   * - 1
     - exact masks
     - 64
     - 7
     - 6
     - 68:5
     - 292:69
     - 484:293
     - 485
   * - 2
     - 2-bit code
     - 32
     - 8
     - 6
     - 36:5
     - 292:37
     - 484:293
     - 485
   * - 3
     - 2-bit code
     - 32
     - 7
     - 7
     - 36:5
     - 260:37
     - 484:261
     - 485
   * - 4
     - 1-bit code
     - 16
     - 8
     - 7
     - 20:5
     - 276:21
     - 500:277
     - 501

Every lane's per-color work has the same shape, so the lanes differ only in
their widths. A lane writes its line as 8 words of 64 bits to its trial
memory, word ``w`` (line bits ``64w+63..64w``) at ``{tag[2:0], w}``.


Pipeline
========

Ingest writes each accepted pixel into the raw buffer, which holds 16 tiles
in 16 slots taken in circular order. A slot is taken at pixel 0 and freed when
clustering has issued the read of its pixel 15, or at once when its tile is
dropped, in which case the next tile reuses it. The framing rules that drop a
tile are in *Nautical-CC interface*, section Tile port. A good tile's address
is pushed into the address FIFO (48 entries of 34 bits, in flops) when its
16th beat is accepted, and the output pops it after the line's last beat. The
48 entries cover the 16 raw slots and the 32 credits.

A tile is launched into clustering when all of these hold:

* its pixel 0 has been written,
* clustering is idle, which means it has issued the read of the previous
  tile's pixel 15 or has aborted that tile,
* one of the 32 credits is free.

The credits stand for the 32 lines of the output queue. A launch takes one,
and it returns when the line's last beat is sent, or when the launched tile is
dropped by framing before clustering completes. Because a launched tile
always has its line reserved, the line port can stall without stopping
anything inside the block.

Each launch gets a 5-bit tag, the number of launches since reset modulo 32.
A dropped launched tile gives its tag back, and the next launch reuses it. A
tile dropped while it is in clustering is cancelled in clustering and
seeding, its raw slot, credit and tag are returned, and its address is never
pushed.

Clustering is the only unit that waits for data. Every later unit starts on
the previous unit's done pulse, which comes at most once every 16 cycles,
and none of them ever stalls. The sustained interval is one tile every 16
cycles (16.0).

The latency of a tile runs from the cycle in which its first beat is
transferred to the cycle in which its line's last beat is transferred, with
``line_ready`` held high. It is at most 136 cycles, and the target is about
128. The budget below is counted in cycles after the first beat's transfer.

.. list-table:: Latency budget
   :header-rows: 1

   * - event
     - cycle
   * - last clustered word written to R1
     - about 22
   * - seeds ready (``seed_valid``)
     - about 25
   * - pass 1 endpoints (done)
     - about 54
   * - pass 2 endpoints (done)
     - about 82
   * - lane errors final, after the 4-cycle channel combine
     - about 110
   * - mode selected
     - about 111
   * - last queue word written
     - about 121
   * - last output beat
     - about 128

The multiply-accumulate paths of each endpoint fit must meet the 909 ps
cycle as they stand. The number of passes is fixed at two and the latency
bound is part of the architecture, so deeper pipelining cannot absorb them.


Memories
========

Every memory is an ASAP7 ``fakeregfile`` 1R1W macro. A read samples
``raddr_in`` and ``ren_in`` at a rising ``rclk``, and the data appears on
``rdata_out`` 218 ps after the edge and holds until the next read. A write
samples ``waddr_in``, ``wdata_in``, ``wen_in`` and ``wmask_in`` at a rising
``wclk``. ``wmask_in`` is tied to all ones. Read data is valid in the cycle
after the read enable and is registered once, within about 30 um of the
macro, before any logic uses it.

The macro's Liberty view is typical-only. Every timing and power figure that
uses it is an estimate, and the macros carry a 10% derate in timing.

.. list-table:: Memories
   :header-rows: 1

   * - group
     - instances
     - cell
     - count
     - organization and address
   * - raw
     - ``u_raw0`` to ``u_raw3``
     - fakeregfile_128x64
     - 4
     - Pixel ``p`` of slot ``s`` goes to pair ``p mod 2`` (pair 0 is raw0
       and raw1, pair 1 is raw2 and raw3) at word ``{s[3:0], p[3:1]}``.
       The first macro of a pair holds ``tile_data[63:0]``, the second
       ``tile_data[127:64]``.
   * - R1
     - ``u_r1``
     - fakeregfile_64x64
     - 1
     - 4 regions of 16 words, word ``{tag[1:0], p}``
   * - R2
     - ``u_r2``
     - fakeregfile_64x64
     - 1
     - 4 regions of 16 words, word ``{tag[1:0], j}``
   * - L
     - ``u_lmem0`` to ``u_lmem{ceil(LANES/2)-1}``
     - fakeregfile_64x64
     - ceil(LANES/2)
     - as R2. L memory ``i`` serves lanes ``2i`` and ``2i+1``.
   * - trial
     - ``u_trial0`` to ``u_trial{LANES-1}``
     - fakeregfile_64x64
     - LANES
     - 8 regions of 8 words, line word ``w`` at ``{tag[2:0], w}``
   * - output queue
     - ``u_queue0`` to ``u_queue3``
     - fakeregfile_64x64
     - 4
     - one line for each tag, beat ``b`` from pair ``b mod 2`` at word
       ``{tag[4:0], b / 2}``

With ``LANES`` = 4 there are 16 macros. ``LANES`` = 3 gives 15 and
``LANES`` = 5 gives 18. The L and trial memories are instantiated in
generate blocks, so their full names are ``g_lmem[i].u_lmem`` and
``g_trial[k].u_trial``.

Every macro sits inside the wrapper ``cc_sram`` (``DEPTH`` 64 or 128) as
instance ``u_macro``, with two clock gates. ``rclk`` is gated by the read
enable and ``wclk`` by the write enable, so an idle macro sees no clock edge.
This matters because the view charges 1.345 pJ on every clock edge. The
clock gate wrapper ``cc_icg`` (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``) holds one ``ICGx1_ASAP7_75t_L`` as ``u_cell``, with
``test_enable`` on ``scan_en``. ``cc_sync`` is a 2-flop synchronizer with
parameter ``WIDTH``, and ``cc_reset_sync`` is the reset synchronizer
described in `Resets`_.

Region reuse
------------

R1, R2 and every L memory hold four tiles, one region of 16 words for each
value of ``tag[1:0]``. Launches are at least 16 cycles apart, because
clustering reads at most one pixel a cycle, so a region is written by a new
tile no sooner than 4 x 16 = 64 cycles after the previous tile with the same
``tag[1:0]`` was launched. A dropped tile that hands its tag back does not
shorten this, because the four launches before it each took a full 16
cycles of clustering.

Each pass forwards every word into the next memory as it reads it, so a tile
stays in any one memory only from its first write to its last read. From the
latency budget, with launch at about cycle 1:

.. list-table:: Residency in R1, R2 and the L memories
   :header-rows: 1

   * - memory
     - first write
     - last read
     - residency (cycles)
   * - R1
     - about 7 (clustering)
     - about 41 (pass 1, after seeds at 25)
     - about 34
   * - R2
     - about 27 (pass 1)
     - about 70 (pass 2, after pass 1 at 54)
     - about 44
   * - L
     - about 56 (pass 2)
     - about 98 (lanes, after pass 2 at 82)
     - about 43

The longest stay, about 44 cycles in R2, ends 20 cycles before the region
can be written again. A pause on the tile port stretches a tile's time in
R1, but it delays the next launches by as much, so the margin holds. The
trial memories have 8 regions, which are reused no sooner than 128 cycles
later, and an output queue line is reused only after its credit has
returned.


Settings and registers
======================

The registers sit in the clk domain. The cfg_clk side of the port holds the
request, and a synchronized request level starts exactly one access on the
clk side. The register map, the bits, the reset values and the handshake are
specified in *Nautical-CC interface*, sections Registers and Register port.

At launch, ``CLUSTER_THRESHOLD``, ``PARTITION_THRESHOLD`` (``T1`` and
``T2``) and the ``CONTROL`` lane mask are copied with the tag into the
tile's context (``ctx_t``, 40 bits), which travels with the tile to the
packer. A write therefore never splits a tile. It applies to every tile
launched after the clk-side access, and the acknowledge rises after that
access.

Address 5 is reserved for the late change, which adds per-channel 4-bit
error weights to every lane. In the frozen design it reads 0 and ignores
writes. The change is specified in *Nautical-CC error weights ECO*.


Degenerate tiles
================

Zero lengths and zero determinants have fixed results, so that every tile
has a defined line:

* A refinement segment with ``L == 0`` gives every color index 0.
* A partition whose determinant ``D`` is 0 keeps its incoming endpoints.
* In a lane, ``L' == 0`` (two endpoints that quantize to one value, such as
  99 and 100 at 7 bits) or ``proj <= 0`` gives index 0.
* A ``CONTROL`` value with no implemented lane set enables lane 0 alone.

A flat tile (all 64 samples equal) clusters to one color, takes choice 0
and keeps its seeds through both passes. Every lane with 8-bit endpoints then
rebuilds it with zero error, so the tile is encoded exactly whenever such a
lane is enabled and no weight of the error weights ECO is 0.


Resets
======

``rst_n`` resets the clk domain and ``cfg_rst_n`` the cfg_clk domain. Both
are active low. Each reset pin is synchronized in every domain that uses it
by a 2-flop ``cc_reset_sync``, whose flops are plain flops with the pin on
their D input. Assertion and release are both synchronous, so every reset
effect and every output change happens on an edge of the domain's own clock.

* ``rst_n`` on clk gives ``rst``, the active-high reset of all clk logic.
* ``rst_n`` on cfg_clk forces ``cfg_ack`` low and clears the port's request
  level, so the clk side leaves its reset with no request. After the release
  the level rises again only for a request whose ``cfg_ack`` was never high
  at the port.
* ``cfg_rst_n`` on cfg_clk resets the cfg_clk side of the register port.

``tile_ready`` and ``line_valid`` are ANDed with the inverse of ``rst``, and
``cfg_ack`` with the inverse of both cfg_clk resets, so no port accepts a
transfer while the logic behind it is in reset.

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. Each unit's datapath registers sit behind a ``cc_icg``
whose enable holds while the unit holds a tile or while its reset is
asserted, so a synchronous reset always sees a clock, even with no traffic.
Port registers and small control state may run on the free-running clock.

A reset of clk alone (``rst_n``) returns the settings to their reset values
and drops every tile in flight: the raw buffer, the pipeline, the output
queue, the address FIFO and the credits. Tags restart at 0. A line that is
partly sent is cut, and framing restarts, so the next accepted beat is pixel
0. A register access in progress waits and completes once after the reset,
on the cleared registers, unless its ``cfg_ack`` had already been high at the
port. That access is complete, and the reset clears a write. No access starts
on the clk side while it is in reset, so the held read word stays still while
the cfg_clk side may capture it.

A reset of cfg_clk alone (``cfg_rst_n``) drops the port's request and clears
``cfg_ack`` and ``cfg_rdata``. The clk domain, its settings and the traffic
are not affected. The next request waits until the previous acknowledge has
fallen on the clk side.

The outcome of each reset at the ports is listed in *Nautical-CC interface*,
section Requests that meet, and the rules for the chip in *Nautical-CC
integration notes*, section Resets.


Floorplan
=========

The outline is a rectangle, 1.5:1 and wider than tall, sized for 54%
utilization of standard cells, taps and macros at the start of placement, with
the die's lower left corner at the origin. The floorplan script derives it
from the synthesized netlist of the database's first release. A netlist that
changes after that keeps the released core, so the abstract stays a drop-in
replacement, as long as its starting utilization stays within one point of
54%. From release 2.0 the core is 229.176 x 152.820 um and the die
233.280 x 157.140 um (see `Sizes and margins`_). Data flows from west to east. The tile port is on the west edge,
the line port on the east edge, and the register port, the scan ports, the
resets and both clocks on the south edge, with ``clk`` near the middle of
that edge.

The macros stand in two rows, flush with the north and south core edges,
with the logic in the band between them.

.. list-table:: Macro rows, pairs from west to east
   :header-rows: 1

   * - row
     - pair 1
     - pair 2
     - pair 3
     - pair 4
   * - north
     - raw 0, raw 1
     - R1, L0
     - trial 0, trial 1
     - queue 0, queue 1
   * - south
     - raw 2, raw 3
     - R2, L1
     - trial 2, trial 3
     - queue 2, queue 3

Every pin of a ``fakeregfile`` lies on its west edge on M4, with the read
data at the low end. The macros are therefore never rotated by 90 degrees.
The two macros of a pair face each other across one shared pin channel about
10 um wide, with the west macro mirrored so that its pins face east:

* north row: west macro MY, east macro R0,
* south row: west macro R180, east macro MX.

The read data pins then sit at the band end of each channel. A pair's outer
backs may touch the core edge, a pin edge never. The floorplan script finds
the macros by query and builds the rows for any ``LANES``.

Each macro has a 2 um halo. The pin channels carry soft placement blockages,
which keep ordinary logic out and still let repair place hold buffers there.
The macros block only M1 to M4, so M5 to M7 cross them.

Ingest and clustering sit at the west end of the band, refinement pass 1
north of the center and pass 2 south of it. Lanes 0 and 1 sit north and lanes
2 and 3 south in the east half, the packer between the trial macros, and the
output logic at the east edge. Read data is registered within about 30 um of
its macro, and every port register sits within 20 um of its pin. Signals are
routed on M1 to M7. M8 and M9 carry power only.


Clocking
========

``clk`` enters at the middle of the south edge, is driven to the core center
and is buffered out from there to the clock gates, which are placed beside
their registers. The 32 macro clock pins, each behind its own clock gate, hang
on the same tree as the registers, not on a tree of their own. They may lead
the registers' mean arrival by up to 30 ps, inside the skew bound. This eases
the macros' 50 ps hold and lengthens the read window.

.. list-table:: Clock tree targets for clk at the slow corner
   :header-rows: 1

   * - figure
     - target
     - bound
   * - insertion delay to every flop and macro clock pin
     - under 300 ps
     - 350 ps
   * - skew
     - under 60 ps
     - 80 ps

Clock buffers may use SLVT cells. ``cfg_clk`` has its own small tree beside
the register port. Measured insertion and skew are recorded in the run
records.

Clock gating
------------

The RTL instantiates 41 clock gates through its wrapper, one for each unit and
one for each macro clock pin. Synthesis adds a second level: every set of 8 to
32 registers that share a load enable gets an integrated clock gate
(``ICGx1_ASAP7_75t_L``) in place of its feedback muxes. At release 2.0 that
is 565 gates in front of 12,744 of the 20,408 flops, and 222 enable bits in
smaller sets keep their muxes. The RTL gates stay the first level of the tree
and the inferred gates sit below them, each placed at the centroid of its
registers.

A gate's clock arrives ahead of its registers' clock by the delay of the tree
behind it, so each enable loses that delay against the mux path that it
replaces. Synthesis therefore times every enable against its own estimate of
that tree, 55 ps for up to 35 registers, fitted to the release 1.0 tree. An
enable that is late by that estimate keeps its mux. The sign-off constraints
time the gates on the propagated tree like any other path. An enable that
still misses after the tree is built is mended by splitting the gate, by
duplicating its enable logic or by leaving the set on its mux, never by a
timing exception.

Every gate's test pin is on ``scan_en``: the RTL gates' by their wrapper and
the inferred gates' by the flow's scan swap, since synthesis ties them low. In
shift every flop is then clocked, whatever the enables and the resets do. A
register with a synchronous reset is gated only by an enable that includes its
reset condition, because synthesis derives the enable from the register's
whole next-state function. Every reset therefore still sees a clock, and no
control output is unknown after a reset without traffic, on the RTL and on the
synthesized netlist alike.


Power
=====

The grid uses M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and M7,
M8 and M9 straps at a 10.8 um pitch, so that each 10 um pin channel between
register files lies within about 5 um of an M7 strap. The block's supply pins
are the M9 straps. Each macro gets M5 straps over
its M4 supply pins, at least three a net across the macro's rails.

The static drop is at most 3% per rail at the typical corner, which is 21 mV
at 0.7 V. For the drop, sign-off adds 2.5 mW to every fakeregfile_128x64 and
2.0 mW to every fakeregfile_64x64 on top of the Liberty power. The Liberty
power alone is 2.96 mW for each clock pin that toggles every cycle (1.345 pJ
on each of two edges at 1.1 GHz). The estimate for the gated macros is in
`Sizes and margins`_.

The standard cells (flops, clock tree and logic, without the register files)
may draw at most 48.0 mW on the workload run, in each database. Release 1.0
drew 58.1 mW there (30.1 mW in flops, 12.1 mW in the clock tree and 15.9 mW in
logic). The clock gates inferred at release 2.0 are the means to that goal.


Test
====

The design is full scan with 9 chains, stitched by placement after the first
global placement. Chains 0 to 7 are on clk and balanced to within one flop,
and chain 8 is on cfg_clk. The ASAP7 scan flops have only a QN output, so
every flop of a chain inverts, and the shift test expects that. The reset
synchronizers are plain flops, but they stay off the chains, so a reset in
test comes only from the reset pins. In the shift mode both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` high. Every clock gate's test pin is
on ``scan_en`` (section Clocking), so the chains shift with the resets held or
released, and the shift test runs both ways. The port budgets for scan are
in *Nautical-CC integration notes*, section Scan.


Sizes and margins
=================

Cells and area
--------------

.. list-table:: Cell estimate at LANES = 4
   :header-rows: 1

   * - unit
     - cells
   * - ingest, raw control, address FIFO
     - 4,000
   * - clustering
     - 3,500
   * - seeding
     - 4,500
   * - refinement, two passes of about 8,500
     - 17,000
   * - lanes, four of about 7,500 (about 18 small multipliers each)
     - 30,000
   * - mode select and packer
     - 1,500
   * - output, registers, port, synchronizers
     - 2,000
   * - total before hold padding
     - 62,500

The estimate is above the planned 50,000 cells. The first synthesis counts
cells at ``LANES`` = 3, 4 and 5, and ``LANES`` is set to the value whose
count is nearest 50,000, even where that changes the number of macros. LVT is
the main flavor, and SLVT stays under 32% of the cells.

The outline starts from about 8,000 um2 of standard cells, scan flops
included, and the 3,933 um2 of the 16 macros (4 x 8.36 x 33.6 um plus
12 x 8.36 x 28.0 um). At 54% this needs::

   (8,000 + 3,933) / 0.54 = 22,100 um2
   width  = sqrt(1.5 * 22,100) = 182 um
   height = 22,100 / 182       = 121 um

The two macro rows take 2 x 33.6 um of the height, which leaves a logic band
of about 54 um, less the halos. A row of four pairs is 4 x (2 x 8.36 + 10)
= 107 um before halos, about 120 um with them, inside the 182 um width. The
macros cover about 18% of the core. The outline is fixed from the first
synthesis's cell area. If the count stays near the 62,500 estimate, the
cell area grows by about a quarter and the starting utilization in this
outline would be about 63%.

RTL freeze
----------

The RTL is frozen at commit ce10e80. The first synthesis counted 114,577,
134,351 and 153,148 cells at ``LANES`` = 3, 4 and 5 (run record *Lane count
at first synthesis*), so ``LANES`` is 3, with 15 macros. The frozen RTL
synthesizes to 114,890 cells and 14,455 um2 of standard cells, with
3,698.5 um2 of macros. After the scan swap the cells take 16,018 um2, and at
54% the outline is 234.5 x 156.6 um (aspect 1.497). That is 2.3 times the
planned cell count and 1.7 times the planned core area, because each lane
takes about 19,000 cells and each refinement pass about 15,000. A later RTL
change needs a reason from a report, a review or a failing test.

SRAM read window
----------------

A macro read must fit its access and its wire into one 909 ps cycle. The
derated access is 1.1 x 218 = 240 ps, and the setup uncertainty is 30 ps,
which leaves about 640 ps for the wire from ``rdata_out`` to its read
register and that register's setup. The register is placed within about
30 um of the macro, so the wire takes a small part of this. A macro clock
that leads the register mean by up to 30 ps adds to the window. The fan-out
of the read data across the die, to the lanes and the packer, starts from
that register in the next cycle. These figures rest on the typical-only view
and are estimates.

line_ready margin
-----------------

``line_ready`` has a 500 ps input delay against the mean clock arrival and
drives the load enable of the line output registers directly. With 30 ps of
setup uncertainty and about 30 ps of flop setup, about
909 - 500 - 30 - 30 = 350 ps remain for the input buffer and the enable's
fan-out to the 164 output flops and the second register behind them. The port
registers sit within 20 um of their pins to keep that fan-out short.

Hold padding
------------

The macros have 1,256 data, address and enable inputs (78 on each 64x64,
80 on each 128x64, with ``wmask_in`` tied off). Each needs 60 ps of hold at
the fast corner, the macro's 50 ps hold plus 10 ps of hold uncertainty. The
estimate of about 2,000 delay cells (about 1.6 a pin) is added to the cell
count, with the HB delay cells freed for it. The lead of up to 30 ps on the
macro clocks is kept as margin and not counted. The figure rests on the
typical-only hold value and is an estimate.

Macro power
-----------

At one tile every 16 cycles the gated macro clock pins toggle about as
often as 15.5 pins that toggle every cycle: raw 4, R1 and R2 2 each, the L
memories 4, the trial memories 2.5 and the output queue 1. That is about
46 mW of Liberty power. With the 34 mW added by sign-off, the macros draw
about 80 to 85 mW in 18% of the core. This figure is an estimate, and the
measured power and drop are recorded in the run records.


Release 2.0 outline
-------------------

The clock gates of release 2.0 replace the feedback muxes, so the outline is
derived again from the new netlist. The floorplan script sums every cell with
each flop at its scan twin's size, the 15 macros and the 9 AND gates that end
the chains, which gives 18,713.5 um2, and adds one tap every 25 um of each row
and one at each end, about 6,792 taps. At 54%::

   core area = (18,713.5 + 6,792 x 0.0146) / 0.54 = 34,838 um2
   width     = sqrt(1.5 x 34,838)                 = 228.6 um

Rounded to whole sites and rows, the core is 4,244 sites by 566 rows,
229.176 x 152.820 um (aspect 1.500, 35,023 um2). The core sits on the site and
row grid at 2.052 um and 2.160 um from the die's corner, so the die is
233.280 x 157.140 um (36,657 um2), 4.3% less than release 1.0's
238.468 x 160.600 um. The pins keep their edges and their order, so their
pitch on the west and east edges shrinks with the height. Placement started at
53.89%.


Error weights ECO
=================

The error weights ECO lets mode select weigh the four color channels. Each
lane multiplies its channel sums by the 4-bit weights of the new ``WEIGHTS``
register (address 5) before it adds them::

   E = wR * E_R + wG * E_G + wB * E_B + wA * E_A

The adds stay in the lane's 4-cycle channel combine, which ends at about
cycle 110 of the latency budget. Each cycle folds one 22 x 4 bit product into
the add, in the order R, G, B, A. Each lane copies the weights on the edge
that starts its combine and holds the copy for the four adds, so a write never
splits a tile. With every weight at 15 the total is at most 60 x 4,161,600 =
249,696,000, below ``2^28``. The lane totals and the compare in mode select
therefore grow from 24 to 28 bits, and ``E`` is never truncated. The combine
keeps its four cycles, so the latency and the interval do not change, and
with the reset weights (all 1) every line is the frozen design's line. The
function, the register and the requests that meet it are specified in
*Nautical-CC error weights ECO*, sections Function, Register and Requests
that meet.

The change is made as an ECO on the routed frozen database. The frozen RTL
and flow scripts stay as they are, so make still rebuilds the frozen
database. The RTL change is a patch that make applies to a copy of the tree,
and the new logic is synthesized on its own. A scripted stage then joins it to the frozen
netlist by connection edits and removes the frozen logic that nothing reads
any more. It places the new cells in the fill beside the logic they serve,
with every frozen cell in place, puts the new flops on the scan chains of
their own clocks and routes only the nets it touched. The outline, the pins
and the macro places stay fixed. The cell budget, the scan changes and the
tests are given in *Nautical-CC error weights ECO*, sections Implementation
and Verification.


Four-lane derivative
====================

Release 2.1 adds a second product of the same RTL, the four-lane block
``nautical_cc_lanes4``. It tries four bit splits a tile instead of three,
with the error weights of the ECO built in, and has the 16 register files of
the planned design. It is a hard block of its own with its own outline,
views and sign-off. Release 2.0's frozen and ECO databases stay as they are.

Lanes and registers
-------------------

The derivative is the frozen RTL with the error weights patch of the ECO
applied as RTL, at ``LANES`` = 4. The testbench cannot set parameters, so make
writes a copy of ``rtl/`` into ``build/lanes4/rtl``, applies the patch and
sets the default of the top level's ``LANES`` to 4, and copies ``tb/`` with
the ECO's testbench patch beside it. ``make check-lanes4-source`` holds the
copy to exactly that. Everything else is synthesized, placed and routed from
the copy like the frozen design, with the weights registers as ordinary RTL
registers.

Lanes 0 to 3 use the first four bit splits of `Line format`_, so four modes
are tried for every tile. Mode select compares four 28-bit weighted totals
and keeps the lowest lane number on a tie. ``WEIGHTS`` at address 5 behaves
as specified in *Nautical-CC error weights ECO*, ``ID`` reads 0x0000_0104,
and ``CONTROL`` resets to 0x0000_000F. The lanes run side by side, and the
combine keeps its four cycles, so the interval stays at 16 cycles and the
latency at 133 cycles (sign-off bench, workload run).

Sizes
-----

.. list-table:: Synthesized size of the derivative
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 122,047
   * - registers
     - 23,703
   * - cell area
     - 19,919 um2
   * - inferred clock gates
     - 629, in front of 14,282 flops
   * - enable bits left on muxes
     - 231
   * - RTL clock gates
     - 44 (12 units and 32 register file clock pins)
   * - register files
     - 16 (four 128x64, twelve 64x64)

The gates are inferred with the widths and the enable estimate of release
2.0 (section `Clock gating`_). The count is within the 150,000 cells that
sign-off accepts for the derivative.

Outline
-------

The floorplan script derives the outline from the derivative's own netlist,
as for release 2.0. Every cell with each flop at its scan twin's size, the
16 macros and the 9 gates that end the chains give 21,726.9 um2, and one tap
every 25 um of each row and one at each end make about 7,320 taps. At 54%::

   core area = (21,726.9 + 7,320 x 0.0146) / 0.54 = 40,433 um2
   width     = sqrt(1.5 x 40,433)                 = 246.3 um

Rounded to whole sites and rows, the core is 4,572 sites by 610 rows,
246.888 x 164.700 um (aspect 1.499, 40,662.5 um2). It sits 2.052 and 2.160 um
inside the die, which is 250.992 x 169.020 um (42,423 um2) from the origin.
Placement starts at 53.87%. The floorplan check holds the aspect, the
utilization, the die's corner at the origin, the 16 macros and their rows.

The macros stand in the rows of `Floorplan`_, with trial 3 beside trial 2 in
the south row's third pair. Lanes 0 and 1 sit north beside L0 and their trial
macros, lanes 2 and 3 south beside L1 and theirs, and the packer and mode
select between the trial pairs. The pins keep their edges and their order,
and their pitch on the west and east edges follows the taller die.

.. list-table:: Register files of the derivative, lower left corner in um
   :header-rows: 1

   * - row
     - pair 1
     - pair 2
     - pair 3
     - pair 4
   * - north
     - raw 0 MY (2.056, 133.248), raw 1 R0 (20.424, 133.248)
     - R1 MY (75.352, 138.816), L0 R0 (93.720, 138.816)
     - trial 0 MY (148.648, 138.816), trial 1 R0 (167.016, 138.816)
     - queue 0 MY (221.944, 138.816), queue 1 R0 (240.312, 138.816)
   * - south
     - raw 2 R180 (2.056, 2.184), raw 3 MX (20.424, 2.184)
     - R2 R180 (75.352, 2.168), L1 MX (93.720, 2.168)
     - trial 2 R180 (148.648, 2.168), trial 3 MX (167.016, 2.168)
     - queue 2 R180 (221.944, 2.168), queue 3 MX (240.312, 2.168)

Clock tree
----------

The tree is built as in `Clocking`_, with the 32 register file clock pins on
the register tree. On the routed, extracted database the clock report reads:

.. list-table:: clk on the derivative's routed database
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bound
   * - clock pins (32 of register files)
     - 23,661
     - 23,661
     -
   * - insertion, latest late edge
     - 292.5 ps
     - 187.3 ps
     - 350 ps
   * - skew, spread of the mean arrival
     - 28.3 ps
     - 22.5 ps
     - 80 ps
   * - register file clock pins, insertion
     - 258.4 to 281.6 ps
     - 169.9 to 183.9 ps
     -

The corner macros (raw 0, raw 2, queue 1 and queue 3) reach 281.3, 279.6,
265.9 and 260.2 ps at SS. ``cfg_clk`` reaches its 74 registers within
93.4 ps at SS with 3.1 ps of skew.

Power and test
--------------

The grid, the test structure and the power goal follow `Power`_ and `Test`_.
The derivative's standard cells may draw at most 57.0 mW on the workload,
which is release 2.0's 48.0 mW at 102,500 cells scaled to 122,000 cells.
The 23,693 scan flops stand on 9 chains, chains 0 to 7 on clk with 2,953 or
2,954 flops each and chain 8 on cfg_clk with 68, and the shift test runs
through every chain with the resets held and released.


1,200 MHz speed grade
=====================

Release 2.2 hardens the shipping function, the three-lane block with the
error weights, for a 1.2 GHz clock as a fourth database, ``nautical_cc_1200``.
Its function, registers, ports and latency are those of the 2.0 ECO database.
Its outline, timing models and sign-off are its own. Releases 2.0 and 2.1
stay as they are.

Clock and bandwidth
-------------------

Eight instances each write one 64-byte line every 16 cycles. At 1.1 GHz that
is 35.2 GB/s, half of an LPDDR5X-8800 x64 channel. Half of an LPDDR5X-9600
x64 channel is 38.4 GB/s, which needs::

   f = 38.4 GB/s / (8 x 64 B / 16 cycles) = 1.2 GHz, a period of 833.3 ps

``clk`` is therefore 833 ps, rounded down, with 30 ps of setup and 10 ps of
hold uncertainty, 5% OCV and 10% on the register files' typical-only view.
``cfg_clk`` and scan shift stay at 100 MHz. The crossings' and resets'
``set_max_delay`` is 800 ps, under one period. The grade's constraints are
``constraints/nautical_cc_1200.func.sdc`` and ``.shift.sdc``, which differ
from the released ones only in the period and that bound.

Source
------

The grade's RTL is ``rtl/`` (c7429bc) with the weights patch at ``LANES`` = 3
and the grade's timing patch ``speed/nautical_cc_1200.patch``, copied by make
into ``build/1200/rtl``. The testbench is ``tb/`` with the weights testbench
patch. ``make check-1200-source`` holds the copy to exactly these patches.
The first placement at 833 ps showed no failing path that an RTL change would
mend (see `Timing changes`_), so the timing patch changes no register. It
writes the output queue's in-flight beat count as gates instead of a sum.
Synthesis builds a sum from full adders, and the timing model's writer leaves
out paths through a full adder's arc from ``CON`` to ``SN``, so a
``line_ready`` path through one would make the model ask too little of that
port. Every register and its next-state function stay those of the weights
RTL: ``make equiv-1200-weights`` proves the grade's routed netlist equal to
the weights RTL without the timing patch. ``ID`` reads 0x0000_0103, the
interval is 16 cycles and the latency 133 cycles, as in the ECO database.

Port budgets
------------

The port budgets stay in absolute picoseconds, because the neighbours spend
them on their own side of the port. Sign-off counts each budget from the mean
clock arrival at the registers, to which the neighbours balance, so the
insertion delay cancels and only a register's difference from the mean
counts. Inside 833 ps, less 30 ps of uncertainty, the block keeps:

.. list-table:: Port budgets at 833 ps
   :header-rows: 1

   * - path
     - outside
     - inside the block
   * - tile input to its first register
     - 360 ps
     - 443 ps
   * - register to ``tile_ready``
     - 400 ps
     - 403 ps
   * - ``line_ready`` to the output registers' load
     - 500 ps
     - 303 ps
   * - line output register to its pin
     - 450 ps
     - 353 ps

``line_ready`` drives the load of the line output registers through
``take``. Behind an inferred gate that path also loses the gate's subtree
delay (about 55 ps), which leaves about 218 ps. Synthesis gated the line
output data registers with six gates of 27 or 28 flops (``clockgate$_5`` to
``clockgate$_10``), and placement put them beside the east pins, 59 to 83 ps
ahead of their registers on the routed tree. Their enables keep 21.7 ps or
more at SS on the routed database, so these registers stay behind their
gates. ``line_valid`` stays on its load mux.

Timing changes
--------------

Synthesis for the 833 ps period was the first change the plan allowed, and
the only one needed. With the synthesis' own price of SLVT cells the first
placement met setup at SS with +25 ps but held 33.2% SLVT cells, against the
32% bound. Priced higher (``leak_price`` 0.2), synthesis used 108,866 cells
with 14.1% SLVT, and placement reached +35 ps with 20.1%. No placed endpoint
failed in either run. The worst paths are full adder chains of about 20 cells
inside one unit: the lanes' squared errors and channel sums, the refine
squares and solver products, and clustering's sample sums. Their wires are
under 12 ps, so a decode moved one cycle early, carry-save sums or a register
inside a path had no cause in the reports, and none was made.

Sizes
-----

.. list-table:: Synthesized size of the grade
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 108,866
   * - registers
     - 20,502
   * - cell area
     - 17,719.0 um2
   * - inferred clock gates
     - 569, in front of 12,822 flops
   * - enable bits left on muxes
     - 222
   * - RTL clock gates
     - 41 (11 units and 30 register file clock pins)
   * - register files
     - 15 (four 128x64, eleven 64x64)

The gates are inferred with the widths (8 to 32 flops) and the 55 ps enable
estimate of release 2.0.

Outline
-------

The floorplan script derives the outline from the grade's own netlist.
Every cell with each flop at its scan twin's size, the 15 macros and the 9
gates that end the chains give 19,288.8 um2, and the taps number about 6,900.
At 54%::

   core area = (19,288.8 + 6,900 x 0.0146) / 0.54 = 35,907 um2
   width     = sqrt(1.5 x 35,907)                 = 232.1 um

Rounded to whole sites and rows, the core is 4,309 sites by 575 rows,
232.686 x 155.250 um (aspect 1.499, 36,124.5 um2), inside a die of
236.790 x 159.570 um (37,785 um2) from the origin. Placement starts at
53.85%. The die is 3.1% larger than release 2.0's 233.280 x 157.140 um, so
the grade is not a drop-in for 2.0. The pins keep their edges and order.

.. list-table:: Register files of the grade, lower left corner in um
   :header-rows: 1

   * - row
     - pair 1
     - pair 2
     - pair 3
     - pair 4
   * - north
     - raw 0 MY (2.056, 123.792), raw 1 R0 (20.424, 123.792)
     - R1 MY (70.600, 129.408), L0 R0 (88.968, 129.408)
     - trial 0 MY (139.144, 129.408), trial 1 R0 (157.512, 129.408)
     - queue 0 MY (207.688, 129.408), queue 1 R0 (226.056, 129.408)
   * - south
     - raw 2 R180 (2.056, 2.184), raw 3 MX (20.424, 2.184)
     - R2 R180 (73.384, 2.168), L1 MX (91.752, 2.168)
     - trial 2 R180 (144.712, 2.168)
     - queue 2 R180 (207.688, 2.168), queue 3 MX (226.056, 2.168)

Clock tree
----------

The tree is built as in `Clocking`_ once placed setup is at least +20 ps with
no negative endpoint and every inferred enable keeps +20 ps with the 55 ps
estimate taken off. The grade's placement met that with +35 ps and +99.2 ps.
On the routed, extracted database the clock report reads:

.. list-table:: clk on the grade's routed database
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bound
   * - clock pins (30 of register files)
     - 20,458
     - 20,458
     -
   * - insertion, latest late edge
     - 284.3 ps
     - 181.7 ps
     - 350 ps
   * - skew, spread of the mean arrival
     - 25.3 ps
     - 19.4 ps
     - 80 ps
   * - register file clock pins, insertion
     - 254.5 to 275.0 ps
     - 165.0 to 181.7 ps
     -

The corner macros (raw 0, raw 2, queue 1 and queue 3) reach 269.5, 275.0,
264.4 and 272.3 ps at SS. ``cfg_clk`` reaches its 74 registers within
92.6 ps at SS with 2.1 ps of skew. On the routed tree the inferred gates lead
their registers by 49.0 to 82.6 ps (median 61.9 ps, ``make 1200-gate-subtree``),
and the worst enable keeps +21.7 ps.

Power and test
--------------

The grid and the test structure follow `Power`_ and `Test`_. For the static
drop sign-off adds 2.73 mW to each 128x64 register file and 2.18 mW to each
64x64, the statement of work's figures scaled to 1.2 GHz. The standard cells
may draw at most 52.4 mW on the workload, release 2.0's 48.0 mW scaled by the
clock. The 20,492 scan flops stand on 9 chains, chains 0 to 7 on clk with
2,553 flops each and chain 8 on cfg_clk with 68, and the shift test runs through every chain with
the resets held and released.


Tall outline
============

Release 2.3 hardens the shipping function, the three-lane block with the
error weights, on a tall outline as a fifth database, ``nautical_cc_tall``.
The next application processor places the block in a slot between the GPU L2
to its north and the system-cache slice to its south. The slot is 1:1.5,
width to height. The tile port must face north and the line port south, and
the register port, scan, resets and clocks come from the west. Function,
registers, latency (133 cycles), interval (16 cycles), clocks and port budgets
are those of the 2.0 ECO database. Releases 2.0, 2.1 and 2.2 stay as they are.

Outline and edges
-----------------

The statement of work fixes a 1.5:1 outline with the tile port west, the line
port east and the register port south. The slot's outline and pin edges
replace those for this database alone, as the grade's clock replaced 1.1 GHz
for its own. Release 2.0 keeps the statement's outline and edges, and every
other target holds unchanged. The floorplan check holds each database to its
own aspect and pin edges. Without that, the tall outline would fail on its
aspect and on all 427 signal pins.

The source is ``rtl/`` (ce10e80) with the weights patch at ``LANES`` = 3,
copied by make into ``build/tall/rtl`` with no timing patch, and the testbench
``tb/`` with the weights testbench patch. ``make check-tall-source`` holds the
copy to exactly that. The constraints ``constraints/nautical_cc_tall.func.sdc``
and ``.shift.sdc`` are release 2.0's in content, with ``clk`` at 909 ps and the
900 ps crossing and reset bound. Only the comments that name an edge differ.

The same scripts build both outlines. ``FLOORPLAN_STYLE=columns`` in the
settings turns the aspect to 1:1.5, the pin edges a quarter clockwise and the
macro rows into columns. Every other setting, query and check is shared.

Pins
----

.. list-table:: Pins of the tall outline
   :header-rows: 1

   * - edge
     - layer
     - ports
     - span from the die's corner
     - pitch
   * - north
     - M5
     - tile port, 165 pins
     - x = 33.324 to 124.236 um
     - 0.528 to 0.576 um
   * - south
     - M5
     - line port, 165 pins
     - x = 33.324 to 124.236 um
     - 0.528 to 0.576 um
   * - west
     - M4
     - register port, scan, resets and clocks, 97 pins
     - y = 107.340 to 126.540 um
     - 0.192 um, with a gap of three pitches on each side of ``clk``
   * - east
     - none
     -
     -
     -

Each bus keeps release 2.0's bit order read from west to east: ``*_valid``,
``*_ready``, ``*_last``, the address bits and then the data bits, lowest bit
first. On a north or south edge the pins stand on M5, the layer that runs
across the edge, and on the west edge on M4. ``clk`` sits at the middle of the
west edge (y = 117.324 um). North of it walk ``cfg_clk``, ``cfg_rst_n``,
``cfg_req``, ``cfg_ack``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``,
``rst_n``, ``scan_en`` and ``scan_mode`` (46 pins). South of it walk
``cfg_rdata``, ``scan_in`` and ``scan_out`` (50 pins), so the clock stands at
the middle of its group.

Outline derivation
------------------

The floorplan script derives the outline from the derivative's own netlist
(103,394 cells). Every cell with each flop at its scan twin's size, the 15
macros and the 9 gates that end the chains give 18,852.2 um2, and the taps
number about 7,700. At 54% and 1:1.5::

   core area = (18,852.2 + 7,677 x 0.0146) / 0.54 = 35,119 um2
   width     = sqrt(35,119 / 1.5)                  = 153.0 um

Rounded to whole sites and rows, the core is 2,842 sites by 853 rows,
153.468 x 230.310 um (aspect 0.666, 35,345.2 um2), inside a die of
157.572 x 234.630 um (36,971 um2) from the origin. Placement starts at
53.77%.

Register file columns
---------------------

The register files cannot turn by 90 degrees, since every pin lies on the
macro's west edge on M4. The pairs of release 2.0 therefore keep their form,
two macros side by side across one pin channel of 10 um, and stand in two
columns flush with the west and east core edges. The north row's pairs form
the east column and the south row's the west column, each in data-flow order
from north to south. The raw pairs touch the north core edge beside the tile
pins, and the queue pairs the south core edge beside the line pins. The two
middle pairs of a column are spaced evenly, which gives gaps of 37.57 um.

A channel now opens to the north and south. A pin edge faces the channel,
never a core edge, and each pair turns its read data end toward the gap on the
column's middle side. Pairs in the north half are therefore MY and R0, with the
read data at their south end, and pairs in the south half R180 and MX, with it
at their north end. A lone macro takes the place at its column's core edge.

.. list-table:: Register files of the tall outline, lower left corner in um
   :header-rows: 1

   * - column
     - pair 1 (north)
     - pair 2
     - pair 3
     - pair 4 (south)
   * - west
     - raw 2 MY (2.056, 198.864), raw 3 R0 (20.424, 198.864)
     - R2 MY (2.056, 133.296), L1 R0 (20.424, 133.296)
     - trial 2 R180 (2.056, 67.736)
     - queue 2 R180 (2.056, 2.168), queue 3 MX (20.424, 2.168)
   * - east
     - raw 0 MY (128.776, 198.864), raw 1 R0 (147.144, 198.864)
     - R1 MY (128.776, 133.296), L0 R0 (147.144, 133.296)
     - trial 0 R180 (128.776, 67.736), trial 1 MX (147.144, 67.736)
     - queue 0 R180 (128.776, 2.168), queue 1 MX (147.144, 2.168)

Each pin edge lies 12 nm beside an M5 track and each macro's first read data
pin on an M4 track, as in the rows. The east column is built from the east
core edge inward, so its outer macros stand within one M5 pitch of that edge.
Halos (2 um) and the soft blockages over the pin channels are those of
release 2.0. The west pins use the gap between R2 and trial 2, the middle gap
of the west column.

Logic band
----------

The band between the columns is 100.0 um wide. Placement is free inside it
and settles the units by their connections; no region holds any unit. The
table gives where placement put each unit's registers in the release 2.3
database, from ``make tall-units-report`` on its placed database
(``build/tall/flow/3_place.odb``): the centroid, the middle 80% of their x
and y, and the worst setup slack at their data pins in the functional mode
at SS, with ideal clocks and placement wires. The die is 157.572 x 234.630 um
from (0, 0), so the band's middle is at x = 78.8 um and the die's at
y = 117.3 um.

.. list-table:: Unit registers at placement (um, ps)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - unit
     - flops
     - centroid
     - x, 10 to 90%
     - y, 10 to 90%
     - worst setup slack
   * - clustering
     - 1,212
     - (99.1, 207.0)
     - 50.9 to 123.4
     - 189.0 to 224.6
     - +54.8
   * - seeding
     - 2,450
     - (81.9, 187.2)
     - 59.9 to 108.2
     - 170.9 to 215.2
     - +55.0
   * - refinement pass 1
     - 2,334
     - (56.1, 167.1)
     - 12.4 to 97.1
     - 149.6 to 194.1
     - +48.9
   * - refinement pass 2
     - 2,334
     - (94.9, 144.6)
     - 57.7 to 136.4
     - 119.9 to 174.7
     - +44.6
   * - ingest
     - 1,921
     - (32.8, 126.9)
     - 12.3 to 48.6
     - 101.8 to 220.3
     - +142.6
   * - lane 0
     - 3,042
     - (119.7, 89.1)
     - 99.6 to 146.1
     - 42.4 to 125.8
     - +45.8
   * - lane 1
     - 3,111
     - (86.6, 50.7)
     - 66.6 to 105.8
     - 12.2 to 87.2
     - +52.8
   * - lane 2
     - 3,143
     - (47.6, 76.4)
     - 20.8 to 75.1
     - 44.0 to 105.0
     - +46.3
   * - packer
     - 297
     - (130.4, 85.2)
     - 118.0 to 144.0
     - 63.7 to 100.2
     - +363.9
   * - output queue
     - 452
     - (81.3, 17.9)
     - 39.9 to 120.5
     - 3.0 to 25.4
     - +136.2
   * - registers
     - 117
     - (8.0, 122.0)
     - 3.5 to 13.3
     - 113.4 to 128.2
     - +456.3

Clustering and seeding sit at the north end, the lanes in the south half
with lanes 0 and 1 east and lane 2 west, the packer beside the east trial
pair and the output logic at the south edge, as planned. Three units came to
rest elsewhere than the plan put them:

* **Refinement pass 1** was planned east of the center. Placement put it
  west, centered at x = 56.1 um, 22.7 um west of the band's middle, and north
  of the center (y = 167.1 um). It reads R1 at the inner edge of the east
  column and writes R2 at the outer edge of the west column, both at
  y = 133.3 um, and its registers spread from x = 12.4 to 97.1 um between
  them.
* **Refinement pass 2** was planned west of the center. Placement put it
  east, centered at x = 94.9 um, 16.1 um east of the band's middle, and
  spreading from x = 57.7 to 136.4 um. It reads R2 at the outer edge of the
  west column and writes L0 at the outer edge of the east column and L1 at
  the inner edge of the west column.
* **Ingest** was planned north of the center. Placement put it at the west
  edge of the band at mid-height, centered at (32.8, 126.9) um, 9.6 um north
  of the die's middle, with its registers spread over most of the height
  (y = 101.8 to 220.3 um), up to the raw pairs at the north edge.

No region holds them, because each met timing where its connections put it:
at placement the worst setup slack at their registers is +48.9 ps (pass 1),
+44.6 ps (pass 2, the block's worst) and +142.6 ps (ingest), and the routed
block meets setup at SS by +26.1 ps and hold at FF by +9.0 ps (run record
*tall-02*). A region at the planned places was not tried: placement put each
unit where its connections to the register files and to the other units
pull it, and the block has no slack to gain from moving it.

Escape routes
-------------

M5 and M7 run north to south, along the pair channels, and never reach the
band. Read data leaves a channel through the gap at the pair's end on M4, or
over the inner macro on M6, the one layer that runs east to west across it.
Over a 128x64 macro M6 has 525 tracks and over a 64x64 437, of which the
straps take about 65 and 52. On the routed database the busiest inner macros
carry signals on 242 tracks (raw 3) and 199 (trial 0), and the busiest gap
196 of its 782 M4 tracks (east column, between R1 and trial 0), counted by
``flow/report_escape.py`` (*tall-02*). At the first global route one track
of overflow against the derated capacity stood on 10 gcell edges, on M6 over
raw 3, trial 0 and queue 3 and at trial 0's pin edge, all with free tracks,
and detailed routing left no violation (*tall-01*).

Clock tree
----------

``clk`` enters at the middle of the west edge and is driven to the core
center, then buffered out to the clock gates as in `Clocking`_. The farthest
register file clock pins lie at the die's corners, about 190 um from the
center by Manhattan distance, as in release 2.0. On the routed, extracted
database (``make tall-clock-report``, run record *tall-02*):

.. list-table:: clk on the tall outline's routed database
   :header-rows: 1

   * - figure
     - SS
     - FF
     - bound
   * - clock pins (30 of register files)
     - 20,458
     - 20,458
     -
   * - insertion, latest late edge
     - 275.7 ps
     - 175.9 ps
     - 350 ps
   * - skew, spread of the mean arrival
     - 22.3 ps
     - 18.3 ps
     - 80 ps
   * - register file clock pins, insertion
     - 247.4 to 267.0 ps
     - 160.1 to 174.2 ps
     -

The corner macros raw 1 (north-east), raw 2 (north-west), queue 1
(south-east) and queue 2 (south-west) reach 264.4, 251.3, 253.3 and 255.8 ps
at SS. ``cfg_clk`` reaches its 74 registers within 89.3 ps at SS with 3.1 ps
of skew. Hold is repaired once more on the extracted routes, up to the 5 ps
hold margin, because the first route left 1.1 ps at FF into raw 3's write data
and flat timing at the chip can take 4 to 6 ps from hold inside a block. Clock gates are inferred as in release 2.0: 569 gates in front of
12,822 flops, with 222 enable bits left on muxes.

Power and test
--------------

The grid is release 2.0's, with M5 and M6 straps at 5.4 um, M7 to M9 at
10.8 um, and M5 straps over every register file's M4 supply pins. The M7
straps run north to south along the pair channels. Their first strap stands
5 um from the core's west edge, not 4 um as in the rows, so that the first and
last M7 and M9 straps of both nets lie over the outer register files of both
columns. With 4 um the last VSS straps stood west of the east column, and the
static drop reached 2.32% at L0. With 5 um sign-off reads 1.83% on VSS and
1.70% on VDD, still worst at L0, against the 3% limit (*tall-02*). Sign-off adds 2.5 mW to
each 128x64 register file and 2.0 mW to each 64x64 for the static drop, and
the standard cells may draw at most 48.0 mW on the workload. The 20,492 scan
flops stand on 9 chains, chains 0 to 7 on clk with 2,553 flops each and chain 8
on cfg_clk with 68. The shift test runs through every chain with the resets
held and released.


Spare cells
===========

Release 3.0 puts spare gates into the base layers of the frozen database, so
that a later change can be made in the metal layers alone. The ECO is built
again on that database and keeps them. The derivatives take no spares
(``SPARES=0``) and are unchanged.

Spare group
-----------

A group can build a small decode, a compare, a mux, a delay and one state
bit: two ``INVx1``, two ``NAND2xp5``, two ``NOR2xp33``, one ``NAND3xp33``,
one ``NOR3xp33``, one ``AOI22xp5``, one ``OAI22xp5``, one ``XOR2xp5``, one
``BUFx2``, one ``DFFHQNx1`` and one ``TIELOx1``, all LVT. By the LEF the
cells are 4.374 um of row, 1.181 um2. The tie cell drives 28 inputs, all
within 4.4 um, and neither the Liberty nor the constraints limit fanout.

Spare count and pitch
---------------------

Every point of the standard-cell rows must lie within 20 um of a group by
Manhattan distance. On a square grid of pitch p the center of a square is p
from its nearest group, so p = 16 um leaves 4 um for squares whose group had
to move off the center beside a halo or a channel. The 229.2 x 152.8 um core
then takes 14 x 10 squares of 16.37 x 15.28 um. Of these, 11 lie under
register files with their halos and hold no free row span of a group's
width, so 129 groups are placed: 1,806 cells and 152.35 um2, 0.43% of the
core. Utilization at the start of placement rises from 53.89% to 54.33%,
within one point of 54%, and the die is release 2.0's, 36,658 um2 against
the 38,300 um2 goal. The farthest row point outside the halos and channels
is 18.1 um from a group (*spares-01*).

Spare power
-----------

The 129 spare flops are sinks of the ``clk`` tree. Their clock pins take
about 0.6 fF each (77 fF in all) and their leaf wire about 1,600 um at
0.2 fF/um (320 fF). With the leaf buffers' own share that is about 0.46 pF
switching at 1.1 GHz and 0.7 V, about 0.25 mW at TT, and the spares' leakage
comes on top. Sign-off read 0.37 mW more standard-cell power than release
2.0 in each database (44.36 and 43.33 mW), under the 48.0 mW cap.

Spare placement
---------------

The groups are created after global placement, at the free row span nearest
each square's center and clear of the macro halos, the pin channels and the
taps, on the rows' sites. They are held firm, so that detailed placement
moves the logic around them; a movable group was split across squares and
pushed into a pin channel by legalization. Spare gates and tie cells are
dont_touch; spare flops are not, because the tree builder refuses a
dont_touch sink. The scan stitch and the chain check select scan flops
(``SDF*``) only, so the ``DFFHQNx1`` spares stay off the chains.


Metal-only ECO
==============

Release 3.1 makes the first metal-only change, *Nautical-CC metal-only ECO*,
on the 3.1 ECO database: the dropped-tile field of ``STATUS`` saturates at
255 and ``ID`` reads revision 0x02. It needs 12 spare gates of three groups
near ``u_regs``:

* The count is full when all eight bits are one. Two ``NOR3`` and a ``NOR2``
  on the bits' inverted outputs and a ``NAND3`` give ``not_full``.
* A ``NAND2`` and an ``INV`` hold the carry out of bit 0 low when the count is
  full, so bits 1 to 7 keep their ones, and an ``INV`` and an ``OAI22`` hold
  bit 0 at one unless the reset clears it.
* Revision bit 8 comes from the ID select in one input of a read term; that
  input is tied low by a spare tie cell.
* Bit 9 is forced high on an ID read by an ``INV``, a ``NOR2`` (ID select and
  read access) and an ``INV`` and ``NOR2`` on one term of its read mux.

The change adds one ``NOR3`` and a ``NAND2`` of logic depth to the count's
increment and two gates to the read path. Both are register-to-register
paths inside ``u_regs`` with over 100 ps of setup slack at SS. No cell is
added, moved or resized, so the clock tree, the fill and the abstract are the
ECO's; only M1 to M4 and their vias change. Around the two read gates that
it edits, the nets that have no shape from V4 up are routed again whole, so
that the moved pins can be reached.
