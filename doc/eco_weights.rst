===============================
Nautical-CC error weights ECO
===============================

The error weights ECO lets software weigh the four color channels when the
block chooses a lane. Each lane still sums its squared error per channel as
in *Nautical-CC plan*, section Lanes, but the four channel sums are now
multiplied by 4-bit weights before they are added. The weights are set in a
new register, ``WEIGHTS``, at address 5, which the frozen design reserves.
Every lane uses the same four weights, because mode select compares the
lanes' totals and needs one error measure for all of them.

Nothing else changes. The line format, the lane encodings, the ports, the
other registers, the throughput and the latency stay as in the frozen design.
The weights change only which lane's encoding is sent. With the reset weights
(all 1) every line is the frozen design's line, so the frozen testbench
passes unchanged on the ECO design.

The change is delivered as an ECO on the routed frozen database. The frozen
RTL, tests and flow scripts stay as they are. The RTL and testbench changes
are patches in ``eco/``, which make applies to a copy of the tree, and the
ECO has its own sign-off configuration with the same limits.


Function
========

Lane total
----------

``E_R``, ``E_G``, ``E_B`` and ``E_A`` are the lane's channel sums, each
below ``2^22`` (at most 64 x 255^2 = 4,161,600). With the tile's weights
``wR``, ``wG``, ``wB`` and ``wA`` (0 to 15), the lane total is::

   E = wR * E_R + wG * E_G + wB * E_B + wA * E_A

The products are added one channel a cycle, in the order R, G, B, A, in the
same four cycles as the frozen design's combine. ``E`` is exact and below
``2^28`` (at most 60 x 4,161,600 = 249,696,000). It is never truncated or
saturated, so the lane totals and mode select are 28 bits wide.

Mode select is unchanged. The winner is the enabled lane with the smallest
``E``, and the lowest lane number wins a tie. The enabled lanes and the rule
for a ``CONTROL`` value with no implemented lane are as before.

Special weights
---------------

* Equal weights ``w`` greater than 0 on all four channels scale every ``E``
  by ``w``, which keeps both the order and the ties. Such a tile gets the
  frozen design's line. The reset value is one case of this, and 0xFFFF is
  another that uses the full width of ``E``.
* A weight of 0 leaves its channel out of the choice.
* All four weights 0 make every ``E`` 0, so the lowest enabled lane wins.

Weight copy
-----------

The weights are copied from ``WEIGHTS`` once per tile, on the clock edge
that starts the tile's combine, and the copy is held for all four adds. The
lanes combine in the same cycles, so every lane copies the same value. A
write to ``WEIGHTS`` therefore never splits a tile, even when it lands in the
middle of a combine.

The copy is taken about 105 cycles after the copy of the other settings at
launch. A tile in flight when ``WEIGHTS`` is written can take the new
weights with the settings it was launched with. The outcomes are listed in
`Requests that meet`_.


Register
========

.. list-table::
   :header-rows: 1
   :widths: 6 14 46 22 12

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

Bits 31:16 read 0, and writes to them are ignored. The other addresses are as
in *Nautical-CC interface*, section Registers, and address 6 to 63 stay
unmapped.

``ID`` keeps revision 0x01, because the frozen testbench checks it and must
pass unchanged. Software tells the two designs apart by reading address 5
after a reset by ``rst_n``: the frozen design returns 0 and the ECO design
0x0000_1111. At any other time a read of 0 does not identify the frozen
design, because 0 is a legal ``WEIGHTS`` value and ``cfg_rst_n`` alone keeps
it. A driver that must tell them apart then writes a nonzero value to address
5 and reads it back, and only the ECO design returns it.

``rst_n`` returns ``WEIGHTS`` to 0x0000_1111 with the other settings.
``cfg_rst_n`` alone does not change it.


Requests that meet
==================

These rows add to the table in *Nautical-CC interface*, section Requests
that meet. Every row there still holds, with address 5 no longer in the rows
for reserved and unmapped addresses.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - A write to ``WEIGHTS`` while tiles flow
     - Every tile uses one complete ``WEIGHTS`` value, old or new, never a
       mix of channels. A tile whose line was sent before ``cfg_req`` rose
       used the old value. A tile whose pixel 0 is transferred after
       ``cfg_ack`` rose uses the new one. A tile in between may use either,
       and its line must match the model with one of the two. In the order
       of the lines, the tiles that used the old value all come before those
       that used the new one.
   * - A write to ``WEIGHTS`` in the cycle in which a tile's combine starts,
       or during its four adds
     - As above. The tile uses one value on all four channels.
   * - Writes to ``WEIGHTS`` and to another setting close together while
       tiles flow
     - Each register follows its own row on its own. A tile in between may
       therefore use the new ``CONTROL`` or thresholds with the old weights,
       or the reverse, as far as each register's own bounds allow.
   * - A read of ``WEIGHTS`` after a write
     - Returns bits 15:0 as written, and 0 in bits 31:16.
   * - ``rst_n`` asserted during a write to ``WEIGHTS``
     - As for the other settings. The access waits with ``cfg_ack`` low and
       is performed after the release on the cleared registers, so the
       written weights take effect and read back.
   * - ``rst_n`` asserted while tiles are in the combine
     - The tiles are dropped with every other tile held. The first tile
       after release uses the ``WEIGHTS`` value at its own combine.
   * - ``cfg_rst_n`` asserted during a write to ``WEIGHTS``
     - The request is dropped. ``WEIGHTS`` holds either the old or the
       written value, depending on whether the request had crossed. It has
       crossed once the request level has risen, at the second ``cfg_clk``
       edge after ``cfg_req`` rises. The write is therefore dropped if
       ``cfg_rst_n`` is sampled low at the last ``cfg_clk`` edge before
       ``cfg_req`` rises, and it lands if ``cfg_rst_n`` falls after that
       edge. The master repeats the write after release.


Implementation
==============

The ECO touches four modules and adds no pipeline stage.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - module
     - change
   * - ``cc_regs``
     - ``WEIGHTS`` at address 5, 16 flops with reset 0x1111, read back in
       bits 15:0.
   * - ``nautical_cc``
     - ``WEIGHTS`` runs to every lane. The error bus to mode select is
       28 bits a lane.
   * - ``cc_lane``
     - A 16-bit copy of the weights, loaded on the edge that starts the
       combine. The combine adds ``w[ch] * final_sum[ch]`` (22 x 4 bits) in
       place of ``final_sum[ch]``. ``total`` and ``err`` are 28 bits.
   * - ``cc_select``
     - Compares 28-bit errors.

The combine keeps its four cycles, so the latency stays at the frozen
design's 133 cycles (bound 136) and the interval at 16. The weighted add is
a 4-bit multiply folded into the 28-bit add of each combine cycle, about 430
cells a lane.

The cell budget is 5% of the frozen design's standard cells, taken from its
synthesized count, which is 102,500 from release 2.0 (114,875 before). The
routed frozen database holds more standard cells, so this bound holds
whichever count is used. Fewer than 5,125 cells may be added, removed or
moved in all, and the ECO's sign-off configuration holds that goal at 5,124. The new logic is estimated at about 1,900 cells: three lanes at
about 430 with their 16-bit copies, the register with its read multiplexer,
and the wider compare in mode select. The frozen logic that it replaces (the
24-bit combine adders and totals, and the 24-bit compare) is removed and
counts as well, as do the delay cells added for hold at edited endpoints. The
total, about 2,300 cells, is an estimate. The outline, the pins and the macro
places stay fixed, and cells that the ECO does not change stay locked while
the new ones are legalized. Every target of the frozen design still holds,
the clock insertion bound of 350 ps included.

``cfg_wdata[15:10]``, unread in the frozen design, are read by ``WEIGHTS``,
so the ECO's sign-off configuration lists only ``cfg_wdata[31:26]`` as unread.
Like every input, these six bits go straight into flops on the cfg_clk side
of the register port, so the ECO adds six cfg_clk flops as well as its clk
flops. The new flops take their clocks from nets that no inferred clock gate
stops: ``clk`` and ``cfg_clk`` at flops behind no gate, and each lane's clock
directly behind that lane's own RTL gate. A clock taken from a flop with a
load enable would run only while that enable is high.

Every new flop is a scan flop on a chain of its own clock, stitched in ahead
of the nearest frozen scan flop. The clk flops go on chains 0 to 7, which are
then no longer balanced (2,542 to 2,580 flops at release 2.0), and the six
cfg_clk flops go on chain 8. The shift test runs with the new lengths of all
nine chains.


Verification
============

The frozen testbench runs unchanged on the ECO RTL and on the ECO netlists,
with every weight at its reset value. The ECO testbench adds the runs below.
Its expected lines come from the reference model, which takes the weights as
a setting, and from the case files in ``tests/cases/weights/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - weights register
     - Reset value 0x0000_1111. Patterns 0xFFFF_FFFF, 0x0000_0000,
       0xA5A5_A5A5 and 0x5A5A_5A5A read back with bits 31:16 at 0. Reset by
       ``rst_n``, kept through ``cfg_rst_n``.
   * - weighted cases
     - Every tile of the case set under every weights configuration, lines
       compared bit for bit.
   * - weights in traffic
     - ``WEIGHTS`` written at least 128 times, alternating between
       configurations ``mixed`` and ``alpha``, while tiles flow and lines
       stall. Each request starts one ``cfg_clk`` cycle later in the tile
       interval than the one before, so the clk-side access falls on every
       cycle of the 16-cycle interval, the four combine cycles included.
       Every line matches one of the two, the bounds of `Requests that meet`_
       hold, and each change is seen in order. The model counts the tiles for
       which a copy taken channel by channel would give a line that matches
       neither.
   * - weights with settings
     - ``WEIGHTS`` and ``CONTROL`` written close together while tiles flow,
       from configuration ``mixed`` to ``subset``. Each line matches one of
       ``mixed``, ``ramp``, ``subset`` and ``subset_mixed`` that the bounds
       of each register allow.
   * - weights reset
     - ``rst_n`` alone during a write to ``WEIGHTS`` and while tiles are in
       the combine. ``cfg_rst_n`` alone during a write to ``WEIGHTS``, placed
       at six points of the request's crossing, after which ``WEIGHTS``
       reads back as the old or the written value. Two more ``cfg_rst_n``
       pulses are placed around the last ``cfg_clk`` edge before
       ``cfg_req`` rises. The one that starts 5 ns before that edge must
       leave the old value, and the one that starts 5 ns after it the
       written value, each checked exactly. After each release, an access
       and a tile in the first cycle.
   * - weighted workload
     - The sustained workload with weights ``mixed``: interval 16.0 and
       latency at most 136.

Case files
----------

The model writes one folder for each lane count::

   for n in 3 4 5; do
       python3 model/nautical_cc_model.py weights tests/cases/weights/lanes$n --lanes $n
   done

Each folder holds ``tiles.hex``, ``addrs.hex`` and ``kinds.txt`` in the
format of the frozen cases. The first 152 tiles are the frozen case tiles, in
the same order and with the same addresses. They are followed by 8 tiles of
kind ``coverage``, whose pixels split two opposite colors so that the coded
lanes rebuild one or two samples of each pixel with the wrong color. Their
totals reach about 92 million at full weights, above ``2^26``, so a total cut
to 26 bits or fewer picks another lane for some tiles. ``configs.txt`` has one
line a configuration with index, name, ``CONTROL``, ``CLUSTER_THRESHOLD``,
``PARTITION_THRESHOLD`` and ``WEIGHTS`` in hex, and ``lines_<name>.hex`` has
4 lines a tile as before.

When it writes a folder, the model checks that ``reset`` and ``full`` give the
frozen lines and that ``zero`` picks lane 0, and it reports how many lines
each configuration changes and how many tiles would show a short total or a
copy taken channel by channel. At ``LANES`` = 3 the ``mixed`` and ``alpha``
pair shows a channel-by-channel copy on 45 of the 160 tiles.

.. list-table:: Weights configurations
   :header-rows: 1
   :widths: 14 12 14 60

   * - name
     - ``WEIGHTS``
     - ``CONTROL``
     - purpose
   * - ``reset``
     - 0x1111
     - every lane
     - The frozen reset lines.
   * - ``full``
     - 0xFFFF
     - every lane
     - The frozen reset lines again, with the largest totals.
   * - ``zero``
     - 0x0000
     - every lane
     - Every total 0, so lane 0 wins every tile.
   * - ``alpha``
     - 0xF000
     - every lane
     - Alpha alone.
   * - ``color``
     - 0x0FFF
     - every lane
     - Alpha left out.
   * - ``mixed``
     - 0x073C
     - every lane
     - Unequal weights on R, G and B, alpha left out.
   * - ``ramp``
     - 0x4321
     - every lane
     - A different weight on each channel.
   * - ``subset``
     - 0x4321
     - all but lane 0
     - Weights with a lane subset.
   * - ``subset_mixed``
     - 0x073C
     - all but lane 0
     - With ``mixed``, ``ramp`` and ``subset``, every combination of two
       ``CONTROL`` and two ``WEIGHTS`` values.
   * - ``tuned_ramp``
     - 0x4321
     - every lane
     - Weights with the thresholds of the frozen ``tuned`` configuration
       (12, 20 and 200).

Every configuration other than ``tuned_ramp`` has the reset thresholds.
