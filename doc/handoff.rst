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

The die runs from (0.052, 0.160) to (238.520, 160.760) um in the DEF, because
the core was snapped to the site and row grid before the 2 um margin was
added. The DEF, the GDS and the LEF's shapes all use this one coordinate
system, with the DEF's origin at the layout's (0, 0). The abstract marks the
die's corner with two statements:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - statement
     - effect
   * - ``SIZE 238.468 BY 160.600``
     - The outline is the die, 238.468 x 160.600 um.
   * - ``ORIGIN -0.052 -0.160``
     - A placed instance has the die's corner on its placement point, so
       the block abuts by its outline and every signal pin lies on an edge
       of it.
   * - ``FOREIGN nautical_cc 0.052 0.160``
     - The GDS cell's origin is placed 0.052 and 0.160 um below and left of
       the die's corner, where the shapes have it.

This was chosen over a translated abstract and layout because the DEF and the
GDS stay exactly the files that sign-off read, and the hand-off needs no
second copy of the layout. It was tried on a two-instance DEF, one unflipped
and one mirrored: the router's reader put every pin of the abstract on the
instance's outline, and KLayout's LEF/DEF reader placed the GDS cell so that
its die fell on the same outline. A tool that ignores ``ORIGIN`` or the
``FOREIGN`` point would place the block 52 and 160 nm off. Any later
outline puts the die's corner at (0, 0), and the two statements then read
0 0.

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
file clock pin. All figures below come from ``make clock-report`` at commit
61e3317, on the frozen routed database with its extracted parasitics
(``report_clock.tcl`` as of commit 6d23a1d).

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
     - 239.0
     - 235.1
     - 156.8
     - 153.9
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 219.5
     - 219.6
     - 145.7
     - 145.9
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 215.6
     - 213.1
     - 143.0
     - 140.5
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 213.1
     - 213.6
     - 140.7
     - 141.2
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 222.5
     - 223.0
     - 142.9
     - 143.4
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 214.0
     - 213.7
     - 142.1
     - 141.8
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 213.6
     - 215.2
     - 141.8
     - 143.2
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 236.5
     - 236.0
     - 152.0
     - 151.6
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 214.8
     - 216.0
     - 142.7
     - 143.7
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 213.6
     - 213.7
     - 140.9
     - 141.1
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 219.8
     - 219.7
     - 145.8
     - 145.7
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 217.3
     - 217.7
     - 145.0
     - 145.4
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 217.6
     - 216.3
     - 145.2
     - 144.0
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 222.5
     - 222.7
     - 150.4
     - 150.6
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 222.6
     - 217.2
     - 150.5
     - 142.8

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
     - 227.4
     - 246.9
     - 19.1
   * - ``clk``
     - FF
     - 20,340
     - 146.0
     - 162.3
     - 14.5
   * - ``cfg_clk``
     - SS
     - 68
     - 53.5
     - 54.4
     - 0.8
   * - ``cfg_clk``
     - FF
     - 68
     - 34.4
     - 35.4
     - 0.9

Every register file pin lies within the flops' insertion range or below its
lower end, by at most 14.3 ps at SS and 5.5 ps at FF. Taken over every flop and
register file pin of ``clk``, the skew is 32.1 ps at SS and 18.8 ps at FF,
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

All figures below come from ``make eco-clock-report`` at commit 039d2f2, on
the ECO database with its extracted parasitics. The 94 new flops hang on the
leaves of the frozen clock tree nearest to them, so the tree itself is
unchanged.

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
     - 240.1
     - 236.3
     - 157.3
     - 154.5
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 220.6
     - 220.8
     - 146.3
     - 146.5
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 216.8
     - 214.3
     - 143.6
     - 141.2
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 214.3
     - 214.9
     - 141.3
     - 141.8
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 224.2
     - 224.7
     - 143.7
     - 144.1
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 215.4
     - 215.1
     - 142.8
     - 142.5
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 215.0
     - 216.6
     - 142.6
     - 144.0
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 238.1
     - 237.6
     - 152.8
     - 152.4
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 216.2
     - 217.4
     - 143.5
     - 144.4
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 214.7
     - 214.9
     - 141.5
     - 141.7
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 221.0
     - 220.9
     - 146.4
     - 146.3
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 218.4
     - 218.8
     - 145.5
     - 145.9
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 218.7
     - 217.4
     - 145.7
     - 144.6
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 223.6
     - 223.8
     - 150.9
     - 151.2
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 223.7
     - 218.4
     - 151.0
     - 143.4

The flops of each clock, from the same run:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - min (ps)
     - max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 20,428
     - 228.5
     - 248.4
     - 19.2
   * - ``clk``
     - FF
     - 20,428
     - 148.0
     - 165.8
     - 16.5
   * - ``cfg_clk``
     - SS
     - 74
     - 53.6
     - 60.2
     - 6.0
   * - ``cfg_clk``
     - FF
     - 74
     - 34.4
     - 39.6
     - 4.7

The register file pins lie between 214.3 and 240.1 ps at SS and between 141.2
and 157.3 ps at FF, within the 350 ps limit, and the report passes both
limits.

Cell changes of the ECO
-----------------------

The ECO's sign-off compares its routed database with the frozen one
(``[frozen]`` in ``signoff/nautical_cc_eco.toml``). The figures come from the
ECO's recorded run from a clean clone (signoff-03, ``make signoff-eco``).

.. list-table::
   :header-rows: 1

   * - change
     - count
     - what they are
   * - cells added
     - 2,916
     - the 2,049 cells of the synthesized ECO logic (94 of them flops), 6
       buffers on the input ports that only the ECO reads
       (``cfg_wdata[15:10]``), 826 buffers from the repair of slew, load and
       setup on the ECO logic, and 35 delay cells for hold at edited
       endpoints
   * - cells removed
     - 1,019
     - frozen cells whose outputs nothing read once the ECO logic drove
       their loads
   * - cells moved
     - 0
     - every frozen cell was locked while the new cells were placed
   * - cells resized
     - 0
     - frozen cells were held as they were through the repair
   * - nets rerouted
     - 4,928
     - the new nets and every frozen net whose pins changed

Added, removed and moved cells come to 3,935, against the bound of 5,743 (5%
of the 114,875 synthesized cells of the frozen record), or 3.4%. The
``[frozen]`` check found no change of pins, pin order or outline, and
``flow/check_macros.py`` found every register file at its frozen place and
orientation.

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
and then the model's. The figures come from the run record *models-01:
timing models against the routed block*.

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
     - 128.7 / 127.5
     - 44.7 / 43.3
     - 127.5 / 126.3
     - 44.1 / 42.6
   * - tile inputs
     - hold
     - 184.3 / 185.9
     - 116.7 / 118.6
     - 186.4 / 188.2
     - 117.8 / 119.8
   * - ``tile_ready``
     - clock to output, max
     - 550.3 / 552.4
     - 335.1 / 337.1
     - 556.0 / 558.1
     - 338.0 / 340.1
   * - ``tile_ready``
     - clock to output, min
     - 372.1 / 373.0
     - 223.9 / 225.3
     - 373.1 / 374.2
     - 224.4 / 225.9
   * - line outputs
     - clock to output, max
     - 474.7 / 476.6
     - 291.9 / 293.9
     - 480.4 / 482.5
     - 294.9 / 297.0
   * - line outputs
     - clock to output, min
     - 313.2 / 314.3
     - 190.0 / 191.4
     - 314.7 / 315.9
     - 191.2 / 192.7
   * - ``line_ready``
     - setup
     - 86.8 / 85.6
     - 31.1 / 29.6
     - 85.5 / 84.2
     - 30.4 / 28.9
   * - ``line_ready``
     - hold
     - 128.3 / 129.9
     - 97.9 / 99.7
     - 129.8 / 131.5
     - 98.6 / 100.5
   * - register inputs
     - setup
     - 67.3 / 67.1
     - 27.5 / 27.3
     - 108.6 / 108.6
     - 42.0 / 41.9
   * - register inputs
     - hold
     - 1.4 / 1.7
     - 10.6 / 10.9
     - 1.3 / 1.6
     - 10.8 / 11.1
   * - register outputs
     - clock to output, max
     - 387.8 / 388.2
     - 206.7 / 207.1
     - 405.0 / 405.4
     - 214.8 / 215.1
   * - register outputs
     - clock to output, min
     - 162.0 / 162.3
     - 91.0 / 91.0
     - 161.8 / 162.0
     - 90.8 / 90.9
   * - resets
     - setup, ``cfg_clk`` flops
     - 34.7 / -6.4
     - 17.0 / -10.5
     - 34.7 / -6.5
     - 17.0 / -10.6
   * - resets
     - setup, ``clk`` flops
     - 33.3 / -151.7
     - 16.4 / -110.2
     - 33.2 / -152.7
     - 16.4 / -110.8

No port path crosses between ``clk`` and ``cfg_clk``, so the exceptions
that the models leave out touch no port arc. Three differences beyond 1 ps
remain, each traced to its cause and listed:

* The reset inputs' setup reads 124 to 186 ps lower in the models (26 to
  46 ps on ``cfg_clk``). The block bounds these wires with ``set_max_delay
  900 -ignore_clock_latency``, while the model's check has the capture
  latency taken off. Do not apply the block's reset bound to the models. The
  block's own slack on these wires is 864 ps at SS.
* With the driving cell on ``clk``, every ``clk`` figure moves by up to
  2.5 ps, because the driver sees the model's pin as a lumped load. From the
  pin on, the model is within 0.2 ps of the block.
* At a 40 ps transition on every input, setup at the ``tile_addr`` pins with
  long wires reads 1.1 to 2.4 ps low in the models.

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
