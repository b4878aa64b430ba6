====================
Nautical-CC hand-off
====================

Nautical-CC is handed to chip integration as one flat ASAP7 hard block. Its
views are written from a routed database: the frozen one in ``build/flow``
first, and later the ECO database in ``build/eco/flow``, which has the same
file names. Every view is named after the top module, ``nautical_cc``. The
chip's side of the interface (clocks, resets, port budgets, scan and power) is
given in *Nautical-CC integration notes*.


Views
=====

You build the views of the frozen database into ``build/views`` with
``make views THREADS=4``. The table gives each file and how it is made.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents and origin
   * - ``nautical_cc.gds``
     - The merged layout, copied from ``6_final.gds``. The register files are
       black boxes in it, because the platform has no layout for them.
   * - ``nautical_cc.lef``
     - The abstract, written by the router's ``write_abstract_lef
       -bloat_occupied_layers`` and placed on the die (see Origin below).
       Signal pins are on M4 (west and east edges) and M5 (south edge), and
       ``VDD`` and ``VSS`` on M9. M1 to M9 are obstructed over the whole die,
       so the chip does not route over the block.
   * - ``nautical_cc.v``
     - The routed netlist with the scan chains stitched, copied from
       ``6_final.v``. Taps and fill are left out.
   * - ``nautical_cc_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - The extracted parasitics, one file per corner. They are copies of
       ``6_final.spef`` with the corner named in a comment, because the
       platform has one set of extraction rules (``rcx_patterns.rules``, one
       density model) and so gives the same wires at every corner.
   * - ``nautical_cc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - The timing models, cell ``nautical_cc`` in library ``nautical_cc_ss``
       (and so on), in ps and fF. Each is written by ``write_timing_model`` in
       a session that loads its own corner's cell libraries alone and reads
       that corner's SPEF. The constraints are ``nautical_cc.func.sdc``
       without its ``set_driving_cell`` commands.
   * - ``nautical_cc.func.sdc``, ``nautical_cc.shift.sdc``
     - Each mode's constraints, written by ``write_sdc`` after both modes were
       timed at SS and FF on the extracted wires. Each port budget names its
       reference register, so the files source nothing and read in any timer.
       The driving cells name no library, so the files read at any corner.

Timing sessions write their logs to ``build/views/logs``, one a session
(``7_views_abstract.log``, ``7_views_ss.log`` and so on).

The views never rebuild a database. They follow the checksums of its five
files (``6_final.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds``) and stop if
one is missing. ``make views-eco`` and ``make check-views-eco`` run the same
rules on ``build/eco/flow`` and write into ``build/views-eco``, so you build
the ECO database first.

The abstract and the three timing models of each database are also kept in
the repository, in ``views/frozen`` and ``views/eco``. Sign-off compares them
with the ones that ``make views`` and ``make views-eco`` have just written
(its ``rebuilt`` check), so a committed view never differs from its database.
After a change that moves them, ``make update-views`` and ``make
update-views-eco`` copy the new files there to be committed.

Origin
------

From release 2.0 the die runs from (0, 0) to (233.280, 157.140) um in the DEF:
the floorplan puts the die's corner at the origin and the core on the site and
row grid 2.052 and 2.160 um inside it. The DEF, the GDS and the LEF's shapes
use this one coordinate system. The abstract still writes both statements that
mark the die's corner, and they now read 0:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - statement
     - effect
   * - ``SIZE 233.280 BY 157.140``
     - The outline is the die, 233.280 x 157.140 um.
   * - ``ORIGIN 0.000 0.000``
     - A placed instance has the die's corner on its placement point, so
       the block abuts by its outline and every signal pin lies on an edge
       of it.
   * - ``FOREIGN nautical_cc 0.000 0.000``
     - The GDS cell's origin is the die's corner.

Release 1.0.1's die ran from (0.052, 0.160) to (238.520, 160.760) um, because
its core was snapped to the grid before the margin was added, and its abstract
read ``ORIGIN -0.052 -0.160`` and ``FOREIGN nautical_cc 0.052 0.160``. A tool
that ignored either statement placed that block 52 and 160 nm off. With the
corner at the origin no tool can misplace it that way. The view check holds
the outline to the DIEAREA, the FOREIGN point to the negated ORIGIN and the
die's corner to the origin.

The 2.0 abstract is not a drop-in replacement for the 1.0.1 abstract. The
outline shrank from 238.468 x 160.600 um to 233.280 x 157.140 um, the east and
north edges moved, and the pins on the west and east edges stand closer
together, because they keep their edges and their order on shorter edges. A
chip that placed release 1.0.1 must place and route to the block again.

The models' corners are those of the cell libraries.

.. list-table::
   :header-rows: 1

   * - corner
     - cell libraries
     - nominal
   * - SS
     - ``*_SS_*`` of the LVT and SLVT cells
     - 0.63 V, 100 C
   * - TT
     - ``*_TT_*`` of the LVT and SLVT cells
     - 0.70 V, 25 C
   * - FF
     - ``*_FF_*`` of the LVT and SLVT cells
     - 0.77 V, 0 C

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical view only, and that view serves every corner. Arcs and checks that
pass through them are therefore estimates in every model, and the SDC keeps
their doubled derate (0.90 and 1.10). Each model file states this in its
header comment.

The models are written without port drivers, because a driving cell on the
clock port would be counted into every arc. Input paths are then faster than
in the block's own timing, which has a ``BUFx4_ASAP7_75t_L`` on every input.
Expect hold at an input to read lower in the models than in the block's
reports.


Checking the views
==================

``make check-views`` runs ``flow/check_views.py`` and holds every view to the
ports of the routed DEF (``6_final.def``). It fails on the first file that is
missing or that it cannot read, and on any of the differences below.

* Every DEF port is a pin of the LEF abstract with the same direction and use,
  and with the same shapes, each on its layer and at its place in the DEF's
  coordinates. The LEF has no pin that the DEF lacks.
* The LEF's outline, from ``ORIGIN`` and ``SIZE``, is the DEF's ``DIEAREA``,
  its ``FOREIGN`` point is the negated ``ORIGIN``, and every signal pin has a
  shape on an edge of the outline.
* Every DEF signal port is a port of the netlist's top module with the same
  direction, and each bus has the same width and bits.
* Every DEF signal port is a pin of each Liberty model with the same
  direction, and the supply pins are ``VDD`` and ``VSS``. The nominal
  voltage rises from SS to TT to FF, and each faster corner has the shorter
  clock-to-output at every output.
* Each SDC names only ports of the DEF. It holds constraint commands and
  object queries alone, so a ``source`` command or a call to a procedure fails
  the check.

The supply ports are not ports of the netlist, so only the LEF and the Liberty
models are checked for them.


Clock insertion, frozen database
================================

Insertion is the latest late edge of the clock at a clock pin, with the on-chip
derates, and skew is the spread of the mean of the early and late edges. The
limits are 350 ps of insertion and 80 ps of skew at every flop and register
file clock pin. All figures below come from ``make clock-report`` on the
release 2.0 frozen routed database with its extracted parasitics (run record
*signoff-05*). The tree has two gate levels: the 41 RTL clock gates, then the
565 gates that synthesis inferred (*Nautical-CC plan*, section Clocking).

.. list-table::
   :header-rows: 1

   * - register file
     - master
     - ``rclk`` SS (ps)
     - ``wclk`` SS (ps)
     - ``rclk`` FF (ps)
     - ``wclk`` FF (ps)
   * - ``g_lmem[0].u_lmem.g_macro.u_macro``
     - 64x64
     - 246.3
     - 246.5
     - 160.7
     - 160.9
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 242.5
     - 243.8
     - 160.0
     - 161.2
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 247.6
     - 248.0
     - 161.9
     - 162.4
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 246.9
     - 243.9
     - 161.4
     - 160.1
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 243.2
     - 243.7
     - 160.4
     - 160.9
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 243.1
     - 242.6
     - 159.3
     - 158.8
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 242.6
     - 243.8
     - 159.0
     - 160.0
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 244.8
     - 244.5
     - 157.0
     - 156.8
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 244.1
     - 245.7
     - 156.5
     - 158.0
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 247.1
     - 247.3
     - 160.2
     - 160.5
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 243.3
     - 244.2
     - 160.7
     - 161.6
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 248.5
     - 248.2
     - 162.8
     - 162.5
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 247.5
     - 246.7
     - 160.7
     - 160.0
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 252.6
     - 253.4
     - 161.0
     - 161.8
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 252.3
     - 252.7
     - 160.8
     - 161.2

The flops of each clock, from the same run:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - insertion min (ps)
     - insertion max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 20,340
     - 245.7
     - 275.0
     - 24.8
   * - ``clk``
     - FF
     - 20,340
     - 152.7
     - 177.0
     - 23.0
   * - ``cfg_clk``
     - SS
     - 68
     - 90.0
     - 91.4
     - 2.1
   * - ``cfg_clk``
     - FF
     - 68
     - 54.6
     - 58.3
     - 4.1

Every register file pin lies within the flops' insertion range or below its
lower end, by at most 3.2 ps at SS, and within it at FF. Taken over every flop
and register file pin of ``clk``, the skew is 28.5 ps at SS and 23.0 ps at FF,
and the report passes both limits.

To repeat the report without writing into the database's folder, point its
log and report elsewhere::

  CLOCK_REPORTS=$PWD/build/views/clock make clock-report THREADS=4 FLOW_LOGS=$PWD/build/views/logs

Note that ``clock-report`` depends on the flow's stages, so it reruns every
stage whose inputs changed in content since the database was built.


ECO database
============

The error weights ECO (*Nautical-CC error weights ECO*) is a second database
of the same block in ``build/eco/flow``, made by ``make eco-gds`` from the
frozen routed database. Its views come from ``make views-eco`` into
``build/views-eco``, and ``make check-views-eco`` holds them to the ECO's DEF
as above. At commit 039d2f2 the check passed on all 429 ports and 471 pin
shapes, the netlist, the three Liberty models and both SDC files. The
Liberty sessions read setup WNS 17.7 ps (SS), 149.7 ps (TT) and 196.2 ps (FF),
and hold WNS 1.3 ps, 1.3 ps and 1.8 ps without port drivers.

Clock insertion, ECO database
-----------------------------

All figures below come from ``make eco-clock-report`` on the release 2.0 ECO
database with its extracted parasitics (run record *signoff-05*). The 94 new
flops hang on the leaves of the frozen clock tree nearest to their clock
ends, so the tree itself is unchanged.

.. list-table::
   :header-rows: 1

   * - register file
     - master
     - ``rclk`` SS (ps)
     - ``wclk`` SS (ps)
     - ``rclk`` FF (ps)
     - ``wclk`` FF (ps)
   * - ``g_lmem[0].u_lmem.g_macro.u_macro``
     - 64x64
     - 246.7
     - 246.8
     - 160.9
     - 161.0
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 242.9
     - 244.2
     - 160.2
     - 161.4
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 247.9
     - 248.3
     - 162.1
     - 162.6
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 247.2
     - 244.7
     - 161.6
     - 160.6
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 243.5
     - 244.0
     - 160.7
     - 161.1
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 243.9
     - 243.4
     - 159.8
     - 159.4
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 243.4
     - 244.6
     - 159.5
     - 160.5
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 245.6
     - 245.4
     - 157.5
     - 157.3
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 245.0
     - 246.6
     - 157.0
     - 158.5
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 247.4
     - 247.6
     - 160.4
     - 160.7
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 243.7
     - 244.6
     - 160.9
     - 161.8
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 248.8
     - 248.5
     - 163.0
     - 162.7
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 247.8
     - 247.0
     - 160.8
     - 160.1
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 252.9
     - 253.7
     - 161.2
     - 161.9
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 252.6
     - 253.0
     - 161.0
     - 161.3

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - insertion min (ps)
     - insertion max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 20,428
     - 246.0
     - 280.2
     - 29.2
   * - ``clk``
     - FF
     - 20,428
     - 152.9
     - 181.4
     - 26.8
   * - ``cfg_clk``
     - SS
     - 74
     - 90.0
     - 96.2
     - 7.2
   * - ``cfg_clk``
     - FF
     - 74
     - 54.6
     - 62.4
     - 7.9

The register file pins lie between 242.9 and 253.7 ps at SS and between 157.0
and 163.0 ps at FF, within the 350 ps limit. Taken over every flop and
register file pin of ``clk``, the skew is 32.9 ps at SS and 26.8 ps at FF,
and the report passes both limits.

Cell changes of the ECO
-----------------------

The ECO's sign-off compares its routed database with the frozen one
(``[frozen]`` in ``signoff/nautical_cc_eco.toml``). The figures come from the
ECO's recorded run on the release 2.0 databases (run record *signoff-05*).

.. list-table::
   :header-rows: 1

   * - change
     - count
     - what they are
   * - cells added
     - 2,902
     - the 2,049 cells of the synthesized ECO logic (94 of them flops), 6
       buffers on the input ports that only the ECO reads
       (``cfg_wdata[15:10]``), 814 cells from the repair of slew, load and
       setup on the ECO logic, and 33 delay cells for hold at edited
       endpoints
   * - cells removed
     - 827
     - frozen cells whose outputs nothing read once the ECO logic drove
       their loads
   * - cells moved
     - 0
     - every frozen cell was locked while the new cells were placed
   * - cells resized
     - 0
     - frozen cells were held as they were through the repair
   * - nets touched
     - 3,866
     - every net whose pins the edit changed, 3,641 of them new. The
       router took up the wires of 4 frozen nets.

Added, removed and moved cells come to 3,729, against the bound of 5,124
(under 5% of the 102,500 synthesized cells of the release 2.0 frozen
record), or 3.6%. The ``[frozen]`` check found no change of pins, pin order
or outline, and ``flow/check_macros.py`` found every register file at its
frozen place and orientation. The new flops take their clocks from flops
behind no gate (``clk``, ``cfg_clk``) and from flops directly behind each
lane's RTL gate (*Error weights ECO*, section Clocks).

Timing models against the block
===============================

``write_timing_model`` leaves out path exceptions with ``-to`` or
``-through``, which in the functional constraints are those between ``clk``
and ``cfg_clk``. ``make compare-models`` and ``make compare-models-eco`` time
each model at SS and FF against its routed block, port by port, under the
committed functional constraints, and fail on a difference beyond 1 ps that
is not listed in ``flow/models.mk``. Each figure counts from the clock port's
edge, without port delay or uncertainty. Setup is the data delay plus the
library setup less the capture clock latency, hold the reverse, and
clock-to-output the arrival at the port. The table gives the worst figure
over each group's ports, with driving cells as committed, the block's first
and then the model's. The figures come from ``make compare-models`` and
``make compare-models-eco`` on the release 2.0 views (run record
*signoff-05*).

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - frozen SS (ps)
     - frozen FF (ps)
     - ECO SS (ps)
     - ECO FF (ps)
   * - tile inputs
     - setup
     - 172.6 / 171.2
     - 66.2 / 64.6
     - 172.2 / 170.9
     - 66.0 / 64.4
   * - tile inputs
     - hold
     - 158.7 / 160.5
     - 113.0 / 115.2
     - 159.0 / 160.9
     - 113.2 / 115.4
   * - ``tile_ready``
     - clock to output, max
     - 526.1 / 528.0
     - 320.4 / 322.6
     - 536.1 / 538.0
     - 325.8 / 328.1
   * - ``tile_ready``
     - clock to output, min
     - 384.0 / 385.1
     - 230.7 / 232.2
     - 384.3 / 385.4
     - 230.9 / 232.4
   * - line outputs
     - clock to output, max
     - 563.1 / 565.2
     - 324.6 / 326.8
     - 565.9 / 567.9
     - 326.8 / 329.1
   * - line outputs
     - clock to output, min
     - 323.8 / 325.0
     - 197.9 / 199.5
     - 325.4 / 326.6
     - 198.7 / 200.3
   * - ``line_ready``
     - setup
     - 70.5 / 69.1
     - 14.6 / 13.0
     - 77.5 / 76.1
     - 17.9 / 16.3
   * - ``line_ready``
     - hold
     - 137.5 / 139.3
     - 100.8 / 102.8
     - 135.9 / 137.7
     - 99.9 / 102.0
   * - register inputs
     - setup
     - 35.6 / 35.4
     - 9.8 / 9.6
     - 65.4 / 65.3
     - 16.8 / 16.7
   * - register inputs
     - hold
     - 25.4 / 25.8
     - 24.7 / 25.0
     - 24.7 / 25.1
     - 24.3 / 24.6
   * - register outputs
     - clock to output, max
     - 379.4 / 379.9
     - 210.6 / 211.0
     - 396.5 / 397.0
     - 218.9 / 219.3
   * - register outputs
     - clock to output, min
     - 191.4 / 191.7
     - 108.2 / 108.3
     - 191.4 / 191.7
     - 107.9 / 108.0
   * - resets
     - setup, ``cfg_clk`` flops
     - 35.5 / -37.5
     - 18.2 / -29.8
     - 34.1 / -41.6
     - 16.8 / -32.6
   * - resets
     - setup, ``clk`` flops
     - 33.3 / -182.5
     - 16.4 / -128.1
     - 33.3 / -182.8
     - 16.4 / -128.3

No port path crosses between ``clk`` and ``cfg_clk``, so the exceptions
that the models leave out touch no port arc. Two differences beyond 1 ps
remain, each traced to its cause and listed:

* The reset inputs' setup reads 142 to 217 ps lower in the models on
  ``clk`` (46 to 81 ps on ``cfg_clk``). The block bounds these wires with
  ``set_max_delay 900 -ignore_clock_latency``, while the model's check has
  the capture latency taken off, so the difference is the clock latency at
  the reset synchronizers. It grew from release 1.0.1 (124 to 186 ps) with
  the second gate level, and on ``cfg_clk``, whose registers are now gated
  too. Do not apply the block's reset bound to the models.
* With the driving cell on ``clk``, every ``clk`` figure moves by up to
  2.6 ps, because the driver sees the model's pin as a lumped load. Without
  drivers, every other group agrees within 0.9 ps.

At a 40 ps transition on every input no other group differs by more than
1.0 ps. Release 1.0.1 read up to 2.4 ps low there at the ``tile_addr`` pins
with long wires, and that bound stays listed in ``flow/models.mk``.

The models' checks hold the block's 5% derate, while their delay arcs take
the derate of the session that reads them, so apply the chip's on-chip
derate to them as to any cell.


Open points
===========

* The timing models differ from the block beyond 1 ps in three places,
  listed under Timing models against the block: the reset inputs' checks,
  the ``clk`` port's driving cell, and the input slew tables of the long
  ``tile_addr`` wires.
* The three SPEF files are identical but for their comment, because the
  platform has one set of extraction rules.
