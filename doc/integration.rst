==============================
Nautical-CC integration notes
==============================

Nautical-CC is delivered as one flat hard block in ASAP7. The tile port
faces the GPU L2 on the west edge, the line port faces the system-cache slice
on the east edge, and the register port, the scan ports, both clocks and both
resets are on the south edge. The port behaviour is specified in *Nautical-CC
interface*, and the block's own floorplan in *Nautical-CC plan*, section
Floorplan. This document gives what the chip must provide and what it
receives. It covers the release 2.0 block and, in Four-lane derivative,
1,200 MHz speed grade and Tall outline, what differs for the chip in the three
blocks built from the same RTL.

Release 2.0 is not a drop-in replacement for release 1.0.1 in a chip layout.
Its clock gates removed about a thousand square microns of cells, so the die
shrank from 238.468 x 160.600 um to 233.280 x 157.140 um, with its corner now
at the origin. The pins keep their edges and their order, but those on the
west and east edges stand closer together. The ports, their timing and the
function are unchanged. Place and route the chip to the 2.0 abstract again,
as *Nautical-CC hand-off*, section Origin, describes.

Every figure below is a target of the block or a budget derived from one.
The results of each build are recorded in the run records, and timing and
power that rest on the register-file macros' typical-only view are
estimates.


Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - source
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - pin near the middle of the south edge
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - 10 ns
     - south edge, beside the register port

``clk`` may run slower than its functional period, up to 3 ns, and
``cfg_clk`` slower than 10 ns. The register port takes its request on the clk
side within one ``cfg_clk`` period, which needs three ``clk`` periods and the
0.9 ns crossing bound.

The two clocks are asynchronous to each other, and every crossing between
them is inside the block. Timing uses 30 ps of setup uncertainty and 10 ps of
hold uncertainty, at the slow corner (SS, 0.63 V, 100 C, 5% OCV) for setup
and at the fast corner as well for hold.

The block's clock insertion delay is at most 350 ps to every flop and macro
clock pin, with skew at most 80 ps. The block aims at under 300 ps and under
60 ps. The GPU L2 and the slice balance their port registers to the same
insertion figure, so that the port budgets below hold across the boundary.
The insertion delay of each build, per macro as well, is recorded in the run
records.


Resets
======

``rst_n`` and ``cfg_rst_n`` are asynchronous and active low. The block
synchronizes each of them in every domain that uses it, for assertion as well
as release, so the chip needs no timing on them beyond the pulse width. A
reset pulse must be at least 4 ``cfg_clk`` cycles (40 ns) long, so that both
domains see ``rst_n``. A shorter pulse can reset one domain and not the
other.

A reset of ``rst_n`` alone does the following at the ports:

* ``tile_ready`` and ``line_valid`` are low, and ``cfg_ack`` stays low.
* Every tile accepted and not yet sent as a complete line is lost. The GPU
  L2 must not rely on those tiles reaching the cache.
* The settings return to their reset values, so the driver writes them again
  after the reset.
* A line that was being sent is cut.

The slice must treat the block's reset as a reset of its own line port: it
discards the partial line and clears its beat count, and expects the next
line from beat 0. The simplest way is to reset the slice's line port from
the same ``rst_n``. The GPU L2 need not be reset with the block. If it
finishes a 16-beat tile that the reset cut, the block drops the remainder as
a short tile and frames the next tile correctly. A source that can send long
tiles must be reset with the block, because the rest of a cut long tile can
frame as a good tile.

A reset of ``cfg_rst_n`` alone drops the request in progress and holds
``cfg_ack`` and ``cfg_rdata`` low. The tile and line ports carry on. A write
that was in progress may or may not have been applied, so the master repeats
it after the release. The exact outcome of every reset case at the ports is
in *Nautical-CC interface*, section Requests that meet.


Port budgets
============

The input and output delays below are measured against the mean clock
arrival at the block's registers. Every input is modelled as driven by a
``BUFx4_ASAP7_75t_L``, and every output drives a 10 fF load.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``tile_valid``, ``tile_last``, ``tile_data``, ``tile_addr``
     - clk
     - 360 ps
     -
   * - ``tile_ready``
     - clk
     -
     - 400 ps
   * - ``line_valid``, ``line_data``, ``line_addr``, ``line_last``
     - clk
     -
     - 450 ps
   * - ``line_ready``
     - clk
     - 500 ps
     -
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - cfg_clk
     - 4 ns
     -
   * - ``cfg_ack``, ``cfg_rdata``
     - cfg_clk
     -
     - 4 ns
   * - every port in the shift mode
     - its 10 ns clock
     - 4 ns
     - 4 ns

The slice lies across a routing channel from the block, which is why the
line port has the largest delays. ``line_ready`` is the tightest input,
because it drives the load enable of the line output registers directly.
Its margin is derived in *Nautical-CC plan*, section Sizes and margins.


Scan
====

The block is full scan with 9 chains. Chains 0 to 7 are on ``clk`` and chain
8 is on ``cfg_clk``, on ``scan_in[8:0]`` and ``scan_out[8:0]``. Shift runs at
100 MHz on both clocks with ``scan_en`` and ``scan_mode`` high. The ASAP7
scan flops have only a QN output, so every flop of a chain inverts the data
that passes through it. A bit leaves a chain inverted when the chain's length
is odd, and the test patterns must account for that. The chain lengths are
taken from the stitched netlist.

``scan_out`` is ANDed with ``scan_en`` and is therefore 0 in functional mode.
In functional mode, tie ``scan_en``, ``scan_mode`` and ``scan_in`` low. The
setup and hold of the first flop of each chain were signed off with
``scan_in`` at 0.


Power and routing
=================

The supply pins ``VDD`` and ``VSS`` are on M9. The block keeps its own static
drop within 3% per rail, as stated in *Nautical-CC plan*, section Power. The
drop of the chip's grid up to the M9 pins adds to it, so the chip budgets its
own share separately.

Signals are routed inside the block on M1 to M7, and M8 and M9 carry the
block's power grid. Chip routing over the block is limited to what the LEF
leaves free.

A later revision adds per-channel error weights through a register at address
5. It keeps the outline, the pins and the macro placement of this block.


Hand-off views
==============

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the merged layout of the block
   * - LEF
     - the abstract: outline, pins and obstructions
   * - Liberty
     - one timing model for each sign-off corner
   * - netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - the extracted parasitics of each corner
   * - SDC
     - one constraint file for each mode, ``func`` and ``shift``

The views are built by ``make views`` into ``build/views``, with a Liberty
model and a SPEF file for each of SS, TT and FF, and ``make check-views``
holds the LEF, the netlist, every Liberty model and both SDC files to the
ports of the routed DEF. Each Liberty model is written in a session that
reads its corner alone. The Liberty and SDC timing of paths through the
register-file macros rests on their typical-only view and is an estimate.
The files, how each is made, and the clock insertion of every macro are
given in *Nautical-CC hand-off*.

The block is flat: it holds no hardened partition, so flat timing across a
hierarchy of blocks does not apply to it. The chip times it through its
Liberty models, the functional models in the functional mode and, since
release 2.4, the scan shift models in scan shift, or flat with its netlist
and SPEF. *Nautical-CC hand-off*, section Scan shift timing models, gives
which model serves which mode and corner of each database.


Error weights ECO
=================

The error weights ECO is delivered as a second database of the same block,
specified in *Nautical-CC error weights ECO*. For the chip it adds one
register, ``WEIGHTS`` at address 5 of the register port, which the frozen
block reserves. Its reset value gives exactly the frozen block's lines, so a
driver that never writes address 5 sees no change. Like the other settings,
``WEIGHTS`` returns to its reset value on ``rst_n`` and keeps its value
through ``cfg_rst_n`` alone, so the driver writes it again after a reset by
``rst_n``. How software tells the two databases apart is given in that
document, section Register.

The ports and their pins, the outline, the macro places, the clocks, the
port budgets and every timing target above, the insertion delay bound
included, are the same for both databases, and so is the set of hand-off
views. Two things differ inside the views. ``cfg_wdata[15:10]``, which the
frozen block leaves unread, go into flops in the ECO, so its Liberty models
will have timing checks on them under the same 4 ns input budget. The scan chains
are longer, so you take test patterns from the ECO's own netlist.

.. list-table::
   :header-rows: 1

   * - database
     - built from
     - sign-off
     - views
   * - frozen
     - the frozen RTL and flow scripts
     - ``make signoff``
     - ``make views`` into ``build/views``, ``make check-views``
   * - ECO
     - the routed frozen database and the ECO stage
     - ``make signoff-eco``
     - ``make views-eco`` into ``build/views-eco``, ``make check-views-eco``

``make signoff`` rebuilds the frozen database from a clean checkout and signs
it off. ``make signoff-eco`` applies the ECO to that database and signs off
the result with the same limits.


Four-lane derivative
====================

The four-lane derivative is a second product of the same RTL, with the error
weights built in and four lanes. For the chip it is a cell of its own,
``nautical_cc_lanes4``, and every hand-off view carries that name, so one
chip library can hold it beside the 2.0 block.

It is not a drop-in replacement for the 2.0 block. Its die is 250.992 x
169.020 um from the origin, against 233.280 x 157.140 um. The pins keep their
edges and their order, but those on the west and east edges stand farther
apart along the taller edges. Place and route the chip to the derivative's
abstract as to a new block. The pin places are given in *Nautical-CC
hand-off*, section Four-lane derivative.

The ports, the clocks, the resets, the port budgets and every timing target
above, the insertion delay bound included, are the same. So are the supply
pins ``VDD`` and ``VSS`` on M9, and the scan ports with their 9 chains,
chains 0 to 7 on ``clk`` and chain 8 on ``cfg_clk``. The chains are longer,
so you take the chain lengths and the test patterns from the derivative's own
netlist.

The register map is that of the ECO database at four lanes, so three
registers read differently from the 2.0 frozen block.

.. list-table::
   :header-rows: 1
   :widths: 6 14 50 30

   * - addr
     - name
     - in the derivative
     - reset
   * - 0
     - ``ID``
     - ``LANES`` = 4, revision 0x01
     - 0x0000_0104
   * - 1
     - ``CONTROL``
     - four lane enables
     - every lane set (0x0000_000F)
   * - 5
     - ``WEIGHTS``
     - as in *Nautical-CC interface*, section Error weights ECO
     - every weight 1 (0x0000_1111)

A driver tells the derivative from the 2.0 blocks by the ``LANES`` field of
``ID``. ``WEIGHTS`` follows the reset rules given above under Error weights
ECO.

The views are built by ``make lanes4-views`` into ``build/lanes4/views`` and
checked by ``make lanes4-check-views``, and the abstract and the three timing
models are committed in ``views/lanes4``. ``make signoff-lanes4`` signs the
derivative off and runs its own checks. Its two SDC files set
``current_design nautical_cc_lanes4``, the module name of its hand-off
netlist.


1,200 MHz speed grade
=====================

The speed grade is the 2.0 ECO block's function hardened for a 1.2 GHz
``clk``, for a chip whose system cache writes to LPDDR5X-9600. For the chip
it is a cell of its own, ``nautical_cc_1200``, and every hand-off view
carries that name.

It is not a drop-in replacement for the 2.0 block. Its die is 236.790 x
159.570 um from the origin, against 233.280 x 157.140 um. The pins keep their
edges and their order, and those on the west and east edges stand slightly
farther apart. Place and route the chip to the grade's abstract as to a new
block. The pin places are given in *Nautical-CC hand-off*, section 1,200 MHz
speed grade.

``clk`` runs at 833 ps. The port budgets outside the block stay in absolute
picoseconds (tile input 360 ps, ``tile_ready`` 400 ps, line output 450 ps,
``line_ready`` 500 ps, register port 4 ns), each counted from the mean clock
arrival at the block's registers, so the L2 and the slice must balance their
registers to that mean as for the 2.0 block. ``cfg_clk``, scan shift, the
resets, the supply pins and the 9 scan chains are as for the 2.0 block, and
the insertion bound is still 350 ps. The register map, the reset values and
the latency (133 cycles) are those of the 2.0 ECO database, so ``ID`` reads
0x0000_0103 and ``WEIGHTS`` sits at address 5. A driver cannot tell the grade
from the 2.0 ECO block by its registers, only by the chip's own records.

The views are built by ``make 1200-views`` into ``build/1200/views`` and
checked by ``make 1200-check-views``, and the abstract and the three timing
models are committed in ``views/1200``. ``make signoff-1200`` signs the grade
off and runs its own checks. Its two SDC files set ``current_design
nautical_cc_1200``.


Tall outline
============

The tall outline is the 2.0 ECO block's function, three lanes with the error
weights, hardened for a slot between the GPU L2 to the north and the
system-cache slice to the south. For the chip it is a cell of its own,
``nautical_cc_tall``, and every hand-off view carries that name.

It is not a drop-in replacement for any earlier block, whether the 2.0 block,
the four-lane derivative or the 1,200 MHz grade. Its die is 157.572 x 234.630
um from the origin, 1:1.5 width to height, against 233.280 x 157.140 um, and
its ports stand on other edges.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
   * - north
     - M5
     - tile port, facing the GPU L2
     - 165
   * - south
     - M5
     - line port, facing the slice
     - 165
   * - west
     - M4
     - register port, scan, ``rst_n``, ``cfg_rst_n``, ``clk`` and
       ``cfg_clk``
     - 97
   * - east
     -
     - none
     - 0

``clk`` is at the middle of the west edge, with ``cfg_clk`` beside it to the
north. Place and route the chip to the tall outline's abstract as to a new
block. The pin places are given in *Nautical-CC hand-off*, section Tall
outline.

``clk`` runs at 909 ps, as for the 2.0 block, and the port budgets are the
2.0 block's (tile input 360 ps, ``tile_ready`` 400 ps, line output 450 ps,
``line_ready`` 500 ps, register port 4 ns), each counted from the mean clock
arrival at the block's registers. ``cfg_clk``, scan shift, the resets, the
supply pins and the 9 scan chains are as for the 2.0 block, and the
insertion bound is 350 ps. The register map, the reset values and the latency
(133 cycles) are those of the 2.0 ECO database, so ``ID`` reads 0x0000_0103
and ``WEIGHTS`` sits at address 5. A driver cannot tell the tall outline from
the 2.0 ECO block or the grade by its registers.

The routed database is built by ``make tall-gds``, and the views by ``make
tall-views THREADS=4`` into ``build/tall/views``. ``make tall-check-views``
checks them and also holds every LEF pin to its own edge. The abstract and
the six timing models (functional and scan shift, SS, TT and FF) are committed in ``views/tall``, and ``make
tall-update-views`` copies a changed LEF or Liberty model there.
``make tall-clock-report`` reports the clock insertion of the routed database,
and ``make tall-compare-models`` compares the models with it. ``make
signoff-tall`` signs the tall outline off and runs its own checks. The
constraints ``constraints/nautical_cc_tall.func.sdc`` and ``.shift.sdc`` are
release 2.0's in content, and the two SDC views set ``current_design
nautical_cc_tall``.
