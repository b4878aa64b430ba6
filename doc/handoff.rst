====================
Nautical-CC hand-off
====================

Nautical-CC is handed to chip integration as one flat ASAP7 hard block. Its
views are written from a routed database: the frozen one in ``build/flow``
first, then the ECO database in ``build/eco/flow`` and the metal-only ECO
database in ``build/metal/flow``, which have the same file names. Every view of these two databases is named after the top module,
``nautical_cc``. The four-lane derivative, a second product of the same RTL,
has views of its own under the cell name ``nautical_cc_lanes4``, built into
``build/lanes4/views``. The chip's side of the interface (clocks, resets,
port budgets, scan and power) is given in *Nautical-CC integration notes*.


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
       without its ``set_driving_cell`` commands. These are the functional
       models.
   * - ``nautical_cc_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
     - The scan shift timing models, cell ``nautical_cc`` in library
       ``nautical_cc_shift_ss`` (and so on), written in the same way from
       ``nautical_cc.shift.sdc`` without its ``set_driving_cell`` commands.
       They have a setup and a hold check at every ``scan_in`` and a
       clock-to-output at every ``scan_out`` (see Scan shift timing models).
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

The abstract and the six timing models (three corners in each of two modes)
of each database are also kept in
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
  voltage rises from SS to TT to FF, and in each mode each faster corner has
  the shorter clock-to-output at every output.
* Each scan shift model (given as ``--liberty shift_ss=FILE`` and so on) has a
  timing group at every ``scan_in`` pin and a clock-to-output arc at every
  ``scan_out`` pin. On a shift model without the timing groups of
  ``scan_in[3]`` the check exited 1 (``Liberty shift_ss: scan_in[3] has no
  timing group``).
* Each SDC names only ports of the DEF. It holds constraint commands and
  object queries alone, so a ``source`` command or a call to a procedure fails
  the check.
* The LEF macro, the netlist's top module, each Liberty cell and each SDC's
  ``current_design`` carry the views' cell name (``--top``), and the GDS has
  one top cell, of that name (``--gds``).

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
shapes, the netlist, the three functional Liberty models and both SDC files. The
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

``write_timing_model`` leaves out two kinds of path. It drops path
exceptions with ``-to`` or ``-through``, which in the functional constraints
are those between ``clk`` and ``cfg_clk``. No port path crosses between the
two clocks, so these exceptions touch no port arc. It also drops every path
through an arc from one output of a cell to another output of the same cell.
In the kit's libraries only the full and half adders have such an arc (``CON``
to ``SN``). A port path through one would make the model ask too little of
that port. The only input with logic before its registers is ``line_ready``,
and none of its worst paths passes such an arc in any database: the grade
builds the count behind it from gates (see Timing models of the grade), and
in the other databases the adders behind it lie off its worst paths, so that
every port figure of their blocks stays the same with those arcs disabled
(run record *models-04*).

``make compare-models`` and ``make compare-models-eco`` time each model at
SS, TT and FF against its routed block, port by port, in both modes, and fail
on a difference beyond 1 ps that is not listed in ``flow/models.mk``. Each
mode is compared in three constraint sets: the committed constraints
(full), the same without driving cells, as the models are written (bare),
and the bare set with a 40 ps transition on every input (slew). Each figure
counts from the clock port's edge, without port delay or uncertainty. Setup
is the data delay plus the library setup less the capture clock latency,
hold the reverse, and clock-to-output the arrival at the port.

On the release 3.1 views both targets pass in all eighteen comparisons (run
record *port-01*). The table gives the worst figure over each group's ports
in the functional full set, the block's first and then the model's.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - frozen SS (ps)
     - frozen FF (ps)
     - ECO SS (ps)
     - ECO FF (ps)
   * - ``tile_inputs``
     - setup
     - 178.7 / 177.8
     - 72.7 / 71.5
     - 178.4 / 177.5
     - 72.6 / 71.4
   * - ``tile_inputs``
     - hold
     - 195.0 / 196.7
     - 124.0 / 126.2
     - 197.0 / 198.7
     - 124.8 / 126.9
   * - ``tile_ready``
     - clock to output, max
     - 529.4 / 531.0
     - 317.3 / 319.1
     - 591.4 / 593.4
     - 344.1 / 346.0
   * - ``tile_ready``
     - clock to output, min
     - 349.8 / 350.6
     - 208.3 / 209.5
     - 350.1 / 350.9
     - 208.4 / 209.6
   * - ``line_outputs``
     - clock to output, max
     - 496.8 / 498.4
     - 307.4 / 309.2
     - 559.0 / 560.9
     - 334.4 / 336.2
   * - ``line_outputs``
     - clock to output, min
     - 323.2 / 324.0
     - 195.7 / 196.8
     - 324.3 / 325.1
     - 196.3 / 197.5
   * - ``line_ready``
     - setup
     - 55.3 / 54.3
     - 14.5 / 13.3
     - 56.3 / 55.4
     - 14.6 / 13.4
   * - ``line_ready``
     - hold
     - 130.8 / 132.1
     - 99.7 / 101.2
     - 133.1 / 134.4
     - 100.9 / 102.4
   * - ``register_inputs``
     - setup
     - 39.3 / 39.0
     - 11.5 / 11.4
     - 67.8 / 67.7
     - 17.8 / 17.7
   * - ``register_inputs``
     - hold
     - 29.4 / 29.7
     - 26.9 / 27.1
     - 29.3 / 29.6
     - 26.9 / 27.1
   * - ``register_outputs``
     - clock to output, max
     - 393.6 / 394.1
     - 217.7 / 218.0
     - 407.2 / 407.7
     - 224.1 / 224.5
   * - ``register_outputs``
     - clock to output, min
     - 192.2 / 192.4
     - 108.6 / 108.7
     - 192.2 / 192.5
     - 108.6 / 108.6
   * - ``reset_inputs``
     - setup, ``cfg_clk`` flops
     - 36.0 / -36.8
     - 18.6 / -29.2
     - 36.0 / -36.9
     - 18.6 / -29.3
   * - ``reset_inputs``
     - setup, ``clk`` flops
     - 34.0 / -175.5
     - 16.6 / -118.8
     - 33.9 / -176.3
     - 16.6 / -119.2

Three differences beyond 1 ps remain, each traced to its cause and listed in
``flow/models.mk``:

* The reset inputs' setup reads up to 211.1 ps lower in the models on ``clk``
  flops and up to 77.6 ps lower on ``cfg_clk`` flops. The block bounds these
  wires with ``set_max_delay -ignore_clock_latency``, while the model's check
  has the capture latency taken off, so the difference is the clock latency
  at the reset synchronizers' first flops. Do not apply the block's reset
  bound to the models.
* With the driving cell on ``clk``, every ``clk`` figure moves by up to
  2.1 ps, because the driver sees the model's pin as a lumped load.
* At a 40 ps transition the models' slew tables read the setup of the
  ``tile_addr`` pins with the longest wires to their input buffers up to
  3.6 ps low (``tile_addr[10]``, FF). With the driving cells the miss is up
  to 3.0 ps there.

In the bare set every other figure agrees within 0.9 ps.

The models' checks hold the block's 5% derate, while their delay arcs take
the derate of the session that reads them, so apply the chip's on-chip
derate to them as to any cell.


Scan shift timing models
========================

Since release 2.4 each of the five databases has a second set of timing
models, for the scan shift mode. They are written by ``flow/7_views.tcl`` as
the functional models are, one session a corner that loads its own corner's
cell libraries alone and reads that corner's SPEF, but from the database's
shift constraints without their ``set_driving_cell`` commands. The shift
constraints hold ``scan_en`` and ``scan_mode`` at 1, so every flop takes its
scan input, and the models have a setup and a hold check at every
``scan_in`` and a clock-to-output at every ``scan_out``. The cell name is the
database's own, and the library name gives the mode and the corner. Read
each model with the SDC view of its mode.

.. list-table::
   :header-rows: 1
   :widths: 22 14 32 32

   * - database (cell)
     - corner
     - functional mode, with ``CELL.func.sdc``
     - scan shift mode, with ``CELL.shift.sdc``
   * - 2.0 frozen (``nautical_cc``), ``views/frozen``
     - SS, TT, FF
     - ``nautical_cc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``nautical_cc_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
   * - 2.0 ECO (``nautical_cc``), ``views/eco``
     - SS, TT, FF
     - ``nautical_cc_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``nautical_cc_shift_ss.lib``, ``_shift_tt.lib``, ``_shift_ff.lib``
   * - 2.1 four-lane derivative (``nautical_cc_lanes4``), ``views/lanes4``
     - SS, TT, FF
     - ``nautical_cc_lanes4_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``nautical_cc_lanes4_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``
   * - 2.2 1,200 MHz grade (``nautical_cc_1200``), ``views/1200``
     - SS, TT, FF
     - ``nautical_cc_1200_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``nautical_cc_1200_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``
   * - 2.3 tall outline (``nautical_cc_tall``), ``views/tall``
     - SS, TT, FF
     - ``nautical_cc_tall_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``nautical_cc_tall_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``

The SS models serve setup and the FF models hold, in each mode; the TT
models serve typical timing. The library names are ``CELL_CORNER`` for the
functional models and ``CELL_shift_CORNER`` for the shift models (for
example ``nautical_cc_shift_ss``), so both modes can be loaded side by side
in one chip session. ``scan_en`` and ``scan_mode`` are constants in each
mode (0 in functional, 1 in shift), so neither model has an arc at them, as
the block's own sign-off times them in neither mode. The register files'
typical view serves every corner in these models too, so arcs and checks
through them are estimates. The committed shift models are held to each
database by sign-off's ``rebuilt`` check, and ``make check-views`` requires
the scan arcs in them (see Checking the views).

Shift models against the block
------------------------------

The shift sets of ``make compare-models`` (and of ``compare-models-eco``,
``lanes4-compare-models``, ``1200-compare-models`` and
``tall-compare-models``) compare each shift model with its routed block in
shift mode, at SS, TT and FF, port by port, under the committed shift
constraints (``shift_full``), without driving cells (``shift_bare``) and
with a 40 ps transition on every input (``shift_slew``). No port is left out:
each set compares all 72 figures of the scan ports (setup and hold at
``scan_in[8:0]``, both clock-to-outputs at ``scan_out[8:0]``, each edge) as
well as every functional port. On the views of releases 2.0 to 2.3, all
eighteen comparisons of each database passed (run record *models-03*). The
largest differences at the scan ports, over the three corners, were:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - database
     - ``scan_in``, full set
     - ``scan_out``, full set
     - ``scan_in``, slew set
     - bare set, both
   * - 2.0 frozen
     - 3.3 ps
     - 2.7 ps
     - 3.7 ps
     - 0.9 ps
   * - 2.0 ECO
     - 3.3 ps
     - 2.7 ps
     - 3.7 ps
     - 0.9 ps
   * - 2.1 derivative
     - 4.2 ps
     - 3.1 ps
     - 4.0 ps
     - 0.8 ps
   * - 2.2 grade
     - 3.7 ps
     - 2.2 ps
     - 4.0 ps
     - 0.4 ps
   * - 2.3 tall outline
     - 3.4 ps
     - 1.7 ps
     - 4.0 ps
     - 0.8 ps

The differences beyond 1 ps are listed in ``flow/models.mk`` with their
bounds and causes:

* **Scan input slew.** At a 40 ps transition the models read setup at
  ``scan_in`` up to 4.0 ps low, where the bare set agrees within 0.1 ps.
  Each scan input drives a hold buffer over 2 to 15 fF of wire, where a
  ``tile_addr`` pin has about 0.25 fF to its input buffer, and the largest
  misses are at the longest wires (in the frozen database 3.7 ps at
  ``scan_in[6]`` with 14.7 fF and within 1 ps at 2.0 to 2.8 fF). Bound
  4.5 ps, the derivative's bound for the same cause at ``tile_addr``.
* **Clock driver.** With the driving cell on ``clk``, the clock port's
  driver sees the model's pin as a lumped load, as in the functional
  models, and adds to the slew miss: up to 4.2 ps at ``scan_in`` and 3.1 ps
  at ``scan_out`` (the derivative at FF). Bounds 5 ps at ``scan_in`` and the
  clock driver's bound at ``scan_out`` (3 ps, 3.5 ps in the derivative).
* **Derivative, hold at ``line_ready`` rising.** The shift model asks up to
  7.4 ps more hold than the block without drivers (9.9 ps in the full set,
  at SS), so it is the more pessimistic. The block's worst rising hold end
  from ``line_ready`` in shift mode is ``u_outq.line_valid`` D at 113.3 ps
  (SS, bare set); the shift model's table gives 120.7 ps and the functional
  model's 114.5 ps, and the falling edge agrees (118.3 ps). Leaving out the
  case analysis on ``scan_en`` and ``scan_mode`` did not change the block's
  figure, and the end that the model's 120.7 ps stands for was not found.
  Bounds 8 ps and 10.5 ps.

The shift mode's reset differences are those of the functional models.

``make check-models-fault`` shows the comparison failing on a bad model: it
removes the setup check of ``scan_in[3]`` from a copy of the SS shift model
and compares the three shift sets at SS with it. Each set failed, naming
``scan_in[3]`` as a port whose setup figures the block alone has, so the
target passed (run record *models-03*).

Time scan shift at the chip with the shift models and the shift SDC view.
The netlist and SPEF still serve flat timing in either mode.


Spare cells
===========

From release 3.0 the frozen and ECO databases carry spare cells in the base
layers, so that a later change can be made with new metal masks alone. Each
group stands in one square of a 16 um grid over the core and holds 14 LVT
cells: two ``INVx1``, two ``NAND2xp5``, two ``NOR2xp33``, one ``NAND3xp33``,
one ``NOR3xp33``, one ``AOI22xp5``, one ``OAI22xp5``, one ``XOR2xp5``, one
``BUFx2``, one ``DFFHQNx1`` and one ``TIELOx1``. Every gate input and the
flop's D are tied to the group's own ``TIELOx1``, and no output is
connected. The flop is clocked by ``clk`` as an ungated sink of the tree and
is on no scan chain. Cells are named ``spare_gNNN_ROLE`` (``spare_g004_nor3``,
``spare_g004_tie``), and the tie net ``spare_gNNN_tie_lo``.

.. list-table:: Spare cells of the frozen and ECO databases
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - groups
     - 129, one in each of the 129 grid squares (of 14 x 10) that have a free
       row span; the other 11 lie under register files
   * - cells, area
     - 1,806 cells, 152.35 um2 (1.18 um2 a group)
   * - utilization at the start of placement
     - 53.90% without the spares, 54.33% with them
   * - reach
     - every row point outside the macro halos and pin channels within
       18.3 um of a group by Manhattan distance (limit 20 um)
   * - power
     - 0.37 mW of standard-cell power in each database, measured against
       release 2.0 when the spares were added (run record *spares-01*)

The spare map, with each group's lower-left corner in um and its cells, is
in ``views/spares/frozen.csv`` and ``views/spares/eco.csv``, written by
``make spare-maps`` from the routed DEFs. The two maps are equal, because
the ECO moves no frozen cell. The metal-only ECO's map,
``views/spares/metal.csv``, also names the spares that change connected.

Making a metal-only change
--------------------------

A change that the spares can build keeps every cell, its place and the fill,
and so the base layers. You make it as follows:

#. Write the change as an RTL patch and a testbench patch on top of the
   database's own, as ``eco/metal_rtl.patch`` and ``eco/metal_tb.patch`` do,
   and run the testbench on the patched RTL.
#. Map the new logic onto spare gates of the groups nearest the logic it
   changes, as gates whose inputs come from existing nets and whose outputs
   take over existing input pins. ``flow/9_1_metal_edit.tcl`` does this by
   query on the routed database; it sets dont_touch on the spares again
   first, because the weights ECO's repair clears it.
#. Cut each changed net's wiring back from the pins it lost
   (``flow/metal_trim.py``), route the new and changed nets alone on M2 to
   M4 in a session that holds every other net as special wiring
   (``flow/9_2_metal_route.tcl``), and splice that wiring into the layout
   (``flow/metal_splice.py``). Where a moved pin sits in a dense gate, the
   nets of the cells around it that have no shape from V4 up are routed
   again whole, so that the router can reach the pin.
#. Check the design rules around the change, write the final database, and
   compare it with its start (``make metal-compare``): the cells, the fill,
   the pins, the supplies and every shape from V4 to M9 must be unchanged.
#. Sign off with a ``[frozen]`` table that keeps ``base_layers`` and holds
   the layers from V4 up, as ``signoff/nautical_cc_metal.toml`` does.

Only the layers from M1 to V3 then change: the masks of M1, V1, M2, V2, M3,
V3 and M4.


Metal-only ECO database
=======================

The metal-only ECO (*Nautical-CC metal-only ECO*) is a third database of the
shipping pair in ``build/metal/flow``, made by ``make metal-gds`` from the
routed ECO database. Its views come from ``make views-metal`` into
``build/views-metal`` under the cell name ``nautical_cc``. Its abstract is
byte-identical to the ECO's, and its timing models are committed in
``views/metal`` and compared with the routed block by ``make
compare-models-metal``. For a chip that already holds the release 3.1 ECO
block, only the masks of M1 to M4 and their vias change.

.. list-table:: The change, by spares, nets and layers
   :header-rows: 1
   :widths: 25 75

   * - item
     - change
   * - spares used
     - 12 gates and one tie cell of groups 004, 005 and 016, all near
       ``u_regs`` (``views/spares/metal.csv`` names each): for the
       saturation, group 004's ``nor3``, ``nor2_0``, ``nand3``, ``nand2_0``,
       ``inv_0``, ``inv_1`` and ``oai22`` and group 005's ``nor3``; for
       revision bit 9, group 016's ``inv_0``, ``nor2_0``, ``inv_1`` and
       ``nor2_1``; for revision bit 8, group 004's tie cell
   * - nets changed
     - 210: 12 new nets (``metal_*``); 13 existing nets extended to a
       spare's input (the dropped count's eight bits, the carry out of bit
       0, bit 0's next state, the reset, the read strobe and bit 9's read
       term), five of them also cut back from the pins they lost; the tie
       nets of groups 005 and 016; and 183 nets of the cells within 1.5 um
       of the two edited read gates, routed again whole on M2 to M4 so that
       the moved pins can be reached (``build/metal/flow/reports/metal_changes.txt``
       lists every pin move, ``runs/port-01.rst`` the reasons)
   * - layers changed
     - M1, V1, M2, V2, M3, V3 and M4 on the 210 changed nets alone; every
       cell, the fill, the pins, the supplies and every shape from V4 to M9
       are the ECO database's (``make metal-compare``)


Four-lane derivative
====================

The four-lane derivative is a second product of the same RTL. The error
weights change is built into its RTL rather than applied as an ECO, and it is
synthesized at ``LANES`` = 4, so it has 16 register files: ``u_raw0`` to
``u_raw3`` (``fakeregfile_128x64``), and ``u_r1``, ``u_r2``, ``g_lmem[0]``,
``g_lmem[1]``, ``g_trial[0]`` to ``g_trial[3]`` and ``u_queue0`` to
``u_queue3`` (``fakeregfile_64x64``). Its whole sign-off run is recorded in the
run record *lanes4-01: the four-lane derivative*.

Views of the derivative
-----------------------

Every ``make lanes4-TARGET`` runs ``TARGET`` of the same flow in
``build/lanes4`` at ``LANES`` = 4, with ``VIEW_CELL=nautical_cc_lanes4``. You
build and check the views in four steps.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - command
     - result
   * - ``make lanes4-gds``
     - The routed database and its GDS in ``build/lanes4/flow``.
   * - ``make lanes4-views THREADS=4``
     - The views in ``build/lanes4/views``, with one log a session in
       ``build/lanes4/views/logs``.
   * - ``make lanes4-check-views``
     - The view check of Checking the views, on the derivative's DEF and
       under its cell name.
   * - ``make lanes4-update-views``
     - Copies a changed abstract or timing model to ``views/lanes4``, to be
       committed.

Sign-off's ``rebuilt`` check holds the committed abstract and the six models
in ``views/lanes4`` to the ones just written, as for the 2.0 databases.
``make signoff-lanes4`` signs off the derivative and then runs its own checks,
the view check included.

The sign-off database keeps the module name ``nautical_cc``, which the
testbench instantiates. The hand-off views carry the cell name
``nautical_cc_lanes4`` instead, so that one chip library can hold the
derivative beside the 2.0 block. The name is changed as each file is written.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - where the name is set
   * - ``nautical_cc_lanes4.lef``
     - the ``MACRO``, ``FOREIGN`` and ``END`` statements, written by
       ``flow/7_views.tcl``
   * - ``nautical_cc_lanes4_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - cell ``nautical_cc_lanes4`` in library ``nautical_cc_lanes4_ss`` (and
       so on), from ``write_timing_model -cell_name``
   * - ``nautical_cc_lanes4.v``
     - the module line of ``6_final.v``, rewritten by ``sed``
   * - ``nautical_cc_lanes4.gds``
     - the top cell of ``6_final.gds``, renamed by
       ``flow/rename_gds_cell.py``
   * - ``nautical_cc_lanes4_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the ``*DESIGN`` line
   * - ``nautical_cc_lanes4.func.sdc``, ``nautical_cc_lanes4.shift.sdc``
     - the ``current_design`` line, which the view script writes with the
       cell name

In every other respect each file is made as described under Views. The
register files are black boxes in the GDS, and every arc and check through
them is an estimate in the models, because their typical view serves every
corner.

``make lanes4-check-views`` runs ``flow/check_views.py`` with ``--top
nautical_cc_lanes4`` and ``--gds``. It failed on a LEF that kept the old name
(exit 2, ``no MACRO nautical_cc_lanes4 (found nautical_cc)``) and on the
sign-off GDS, whose top cell is ``nautical_cc`` (exit 1, ``GDS: top cells
nautical_cc, not nautical_cc_lanes4 alone``). Hand off the GDS from
``build/lanes4/views``, never ``build/lanes4/flow/6_final.gds``.

Abstract and pins
-----------------

The die of the derivative's routed database (``make lanes4-gds``) runs from
(0, 0) to (250.992, 169.020) um in the DEF, and its abstract in
``views/lanes4`` places it as described under Origin.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - statement
     - effect
   * - ``SIZE 250.992 BY 169.020``
     - The outline is the die, 250.992 x 169.020 um.
   * - ``ORIGIN 0.000 0.000``
     - The die's corner is on the placement point.
   * - ``FOREIGN nautical_cc_lanes4 0.000 0.000``
     - The GDS cell's origin is the die's corner.

Signal pins are on M4 (west and east edges) and M5 (south edge), and ``VDD``
and ``VSS`` on M9. M1 to M9 are obstructed over the whole die. The floorplan
spreads the west and east pins evenly over the span of the edge that no
register file blocks and puts each on a routing track, so neighbouring pins
stand one of two pitches apart. South pins stand one pitch apart, with three
pitches on each side of ``clk``. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 46 16 16

   * - edge
     - layer
     - pins
     - order
     - pin centres (um)
     - pitch (um)
   * - west
     - M4
     - 165
     - south to north: ``tile_valid``, ``tile_ready``, ``tile_last``,
       ``tile_addr[0]`` to ``[33]``, ``tile_data[0]`` to ``[127]``
     - 40.332 to 128.700
     - 0.528 or 0.576 (0.539 mean)
   * - east
     - M4
     - 165
     - south to north: ``line_valid``, ``line_ready``, ``line_last``,
       ``line_addr[0]`` to ``[33]``, ``line_data[0]`` to ``[127]``
     - 34.764 to 134.220
     - 0.576 or 0.624 (0.606 mean)
   * - south
     - M5
     - 97
     - west to east: ``cfg_rdata[31]`` to ``[0]``, ``cfg_wdata[31]`` to
       ``[0]``, ``cfg_addr[5]`` to ``[0]``, ``cfg_write``, ``cfg_ack``,
       ``cfg_req``, ``cfg_rst_n``, ``cfg_clk``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[8]``,
       ``scan_out[0]`` to ``[8]``
     - 110.700 to 129.900, ``clk`` at 125.484
     - 0.192, and 0.576 on each side of ``clk``

The derivative is not a drop-in replacement for the 2.0 block. Its outline is
17.712 um wider and 11.880 um taller than the 2.0 outline of 233.280 x 157.140
um. The pins keep their edges and their order, but the west and east pitch
follows the taller edges (0.432 or 0.480 um on the west and 0.528 or 0.576 um
on the east edge of the 2.0 block). The south edge keeps its pitch, but its
pins form one row, where the 2.0 block splits the register port with a
16.896 um gap between ``cfg_rdata[25]`` and ``cfg_rdata[24]``. Its ``ID``
register reads 0x0000_0104, and it has the ``WEIGHTS`` register at address 5.
A chip must place and route to the derivative's abstract as to a new block,
as *Nautical-CC integration notes*, section Four-lane derivative, describes.

Clock insertion, four-lane derivative
-------------------------------------

All figures below come from ``make lanes4-clock-report`` on the derivative's
routed database, built by ``make lanes4-gds``, with its extracted parasitics
(run record *lanes4-01*). Insertion, skew and their limits are defined as
under Clock insertion, frozen database.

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
     - 267.4
     - 280.7
     - 176.0
     - 183.1
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 272.0
     - 272.5
     - 177.4
     - 177.8
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 262.9
     - 263.4
     - 170.9
     - 171.4
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 261.8
     - 262.4
     - 169.9
     - 170.4
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 272.8
     - 273.1
     - 177.9
     - 178.2
   * - ``g_trial[3].u_trial.g_macro.u_macro``
     - 64x64
     - 264.0
     - 263.1
     - 174.9
     - 174.1
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 264.9
     - 264.5
     - 173.2
     - 172.7
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 264.2
     - 265.9
     - 172.7
     - 174.6
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 260.4
     - 260.0
     - 170.9
     - 170.5
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 259.7
     - 260.2
     - 170.5
     - 170.9
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 281.6
     - 281.1
     - 183.9
     - 183.5
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 258.4
     - 272.7
     - 169.9
     - 177.8
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 281.1
     - 281.3
     - 183.4
     - 183.7
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 280.8
     - 280.0
     - 183.2
     - 182.5
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 279.6
     - 270.3
     - 180.2
     - 178.1
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 268.9
     - 268.7
     - 176.9
     - 176.7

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
     - 23,629
     - 258.3
     - 292.5
     - 28.3
   * - ``clk``
     - FF
     - 23,629
     - 163.4
     - 187.3
     - 22.5
   * - ``cfg_clk``
     - SS
     - 74
     - 89.0
     - 93.4
     - 3.1
   * - ``cfg_clk``
     - FF
     - 74
     - 55.2
     - 57.5
     - 2.1

Every register file pin lies within the flops' insertion range, between 258.4
and 281.6 ps at SS and between 169.9 and 183.9 ps at FF. Against the mean
arrival at the registers, the register file pins arrive from 10.9 ps early to
10.4 ps late at SS, and from 3.2 ps early to 10.2 ps late at FF. Taken over
all 23,661 clock pins of ``clk``, the 32 register file pins included, the
skew is 28.3 ps at SS and 22.5 ps at FF, and the report passes both limits.

Timing models of the derivative
-------------------------------

``make lanes4-compare-models`` compares the derivative's models with its
routed block as described under Timing models against the block, and writes
its table to ``build/lanes4/models-compare/lanes4/table.txt``. It passed at
SS and FF, and since release 2.2 at TT and in shift mode too, where
``tile_data[48]`` needs a bound of its own (below). The table gives the worst figure over each group's ports in the
full set (the committed functional constraints, driving cells included), the
block's first and then the model's.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS (ps)
     - FF (ps)
   * - tile inputs
     - setup
     - 205.2 / 203.1
     - 81.8 / 79.6
   * - tile inputs
     - hold
     - 209.8 / 212.3
     - 133.8 / 137.1
   * - ``tile_ready``
     - clock to output, max
     - 603.7 / 606.4
     - 376.5 / 379.5
   * - ``tile_ready``
     - clock to output, min
     - 392.1 / 394.1
     - 235.0 / 237.3
   * - line outputs
     - clock to output, max
     - 565.1 / 567.8
     - 352.8 / 355.8
   * - line outputs
     - clock to output, min
     - 337.3 / 339.2
     - 206.1 / 208.3
   * - ``line_ready``
     - setup
     - 63.6 / 61.5
     - 17.8 / 15.6
   * - ``line_ready``
     - hold
     - 139.9 / 142.4
     - 111.4 / 114.0
   * - register inputs
     - setup
     - 39.8 / 39.5
     - 11.7 / 11.5
   * - register inputs
     - hold
     - 32.5 / 32.9
     - 27.7 / 28.0
   * - register outputs
     - clock to output, max
     - 385.3 / 385.8
     - 215.5 / 215.9
   * - register outputs
     - clock to output, min
     - 189.1 / 189.4
     - 107.6 / 107.7
   * - resets
     - setup, ``cfg_clk`` flops
     - 35.2 / -34.9
     - 17.8 / -27.4
   * - resets
     - setup, ``clk`` flops
     - 32.5 / -186.4
     - 16.2 / -130.1

The differences beyond 1 ps are those of the 2.0 models, larger at the clock
port and the long ``tile_addr`` wires, so the derivative has bounds of its
own in ``flow/models.mk``. The measured figures cover all three constraint
sets at both corners.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - difference
     - measured
     - listed bound
   * - reset inputs, setup on ``clk`` flops
     - 143.6 to 218.8 ps lower in the models
     - 230 ps
   * - reset inputs, setup on ``cfg_clk`` flops
     - 43.5 to 74.5 ps lower in the models
     - 90 ps
   * - every ``clk`` group, with the driving cell on ``clk``
     - up to 3.1 ps
     - 3.5 ps
   * - ``tile_addr[0]`` to ``[5]``, setup at a 40 ps transition
     - up to 3.8 ps lower in the models
     - 4.5 ps
   * - ``tile_addr``, setup and hold in the full set
     - up to 4.4 ps, at ``tile_addr[0]``
     - 5 ps

In shift mode the derivative's functional model read ``tile_data[48]`` up to
4.4 ps lower than the block (6.5 ps in the full set), listed at 5 and 7 ps
until release 2.3. Its flop is the first of chain 4, with ``scan_in[4]`` on
its SI pin, and the functional constraints that write the model hold
``scan_in`` at 0, which selects the cell's check on D for SI low (run record
*models-02*). The shift model, written with ``scan_en`` at 1, takes the
block's check: within 0.1 ps without drivers and 2.7 ps in the full set
(run record *models-03*), so the entry is gone.

The reset difference is the clock latency at the reset synchronizers, which
the block's ``set_max_delay -ignore_clock_latency`` leaves out and the
model's check contains, as in the 2.0 models. The driving cell of ``clk``
sees the model's pin as a lumped load, and the derivative's taller die gives
it a longer ``clk`` net. The models' input slew tables miss most at
``tile_addr[0]`` to ``tile_addr[5]``, whose pins lie farthest from their input
buffers, and in the full set both misses add up there. Without drivers every
other group agrees within 0.9 ps, and at a 40 ps transition within 0.4 ps.
The register port agrees within 0.6 ps in the full set.


1,200 MHz speed grade
=====================

The speed grade is the function of the 2.0 ECO database, synthesized from the
weights RTL and the grade's timing patch at ``LANES`` = 3 for an 833 ps
``clk`` and laid out anew, so it has the 15 register files of the 2.0 block.
Its first whole sign-off run is recorded in the run record *grade-01: the
1,200 MHz grade*, and that of its release 3.2 layout in *models-04*.

Views of the grade
------------------

Every ``make 1200-TARGET`` runs ``TARGET`` of the same flow in
``build/1200`` with the grade's constraints
(``constraints/nautical_cc_1200.func.sdc`` and ``.shift.sdc``) and
``VIEW_CELL=nautical_cc_1200``. You build and check the views as for the
derivative: ``make 1200-gds``, ``make 1200-views THREADS=4``, ``make
1200-check-views``, and ``make 1200-update-views`` to copy a changed abstract
or model to ``views/1200``. Sign-off's ``rebuilt`` check holds the committed
files to the ones just written. The cell name is set in each file as
described under Four-lane derivative, with ``nautical_cc_1200`` in place of
``nautical_cc_lanes4``. ``make 1200-check-views`` failed on a LEF that kept
the old name. Hand off the GDS from ``build/1200/views``, never
``build/1200/flow/6_final.gds``.

Abstract and pins
-----------------

The die of the grade's routed database runs from (0, 0) to
(236.790, 159.570) um. The abstract has ``SIZE 236.790 BY 159.570``, ``ORIGIN
0.000 0.000`` and ``FOREIGN nautical_cc_1200 0.000 0.000``. Layers,
obstructions and the pin order are those of the 2.0 block.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 46 16 16

   * - edge
     - layer
     - pins
     - order
     - pin centres (um)
     - pitch (um)
   * - west
     - M4
     - 165
     - south to north: ``tile_valid``, ``tile_ready``, ``tile_last``,
       ``tile_addr[0]`` to ``[33]``, ``tile_data[0]`` to ``[127]``
     - 40.284 to 119.292
     - 0.480 or 0.528 (0.482 mean)
   * - east
     - M4
     - 165
     - south to north: ``line_valid``, ``line_ready``, ``line_last``,
       ``line_addr[0]`` to ``[33]``, ``line_data[0]`` to ``[127]``
     - 34.716 to 124.860
     - 0.528 or 0.576 (0.550 mean)
   * - south
     - M5
     - 97
     - west to east: ``cfg_rdata[31]`` to ``[0]``, ``cfg_wdata[31]`` to
       ``[0]``, ``cfg_addr[5]`` to ``[0]``, ``cfg_write``, ``cfg_ack``,
       ``cfg_req``, ``cfg_rst_n``, ``cfg_clk``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[8]``,
       ``scan_out[0]`` to ``[8]``
     - 86.892 to 122.796, ``clk`` at 118.380
     - 0.192, 0.576 on each side of ``clk``, and a 16.896 um gap between
       ``cfg_rdata[28]`` and ``cfg_rdata[27]``

The grade is not a drop-in replacement for the 2.0 block. Its outline is
3.510 um wider and 2.430 um taller than 233.280 x 157.140 um, and the west and
east pitch follows the taller edges. A chip must place and route to the
grade's abstract as to a new block, as *Nautical-CC integration notes*,
section 1,200 MHz speed grade, describes.

Clock insertion, 1,200 MHz grade
--------------------------------

All figures below come from ``make 1200-clock-report`` on the grade's release
3.2 routed database with its extracted parasitics (run record *models-04*). Insertion, skew and their limits are
defined as under Clock insertion, frozen database.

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
     - 255.5
     - 255.7
     - 166.5
     - 166.6
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - 248.3
     - 248.4
     - 159.9
     - 160.1
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - 258.0
     - 269.6
     - 168.5
     - 175.4
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - 268.5
     - 268.8
     - 174.9
     - 175.2
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - 244.6
     - 272.1
     - 159.9
     - 174.2
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - 260.5
     - 260.1
     - 168.4
     - 168.0
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - 259.7
     - 260.5
     - 167.7
     - 168.3
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - 243.9
     - 243.6
     - 159.0
     - 158.7
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - 243.2
     - 244.6
     - 158.5
     - 159.8
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - 256.6
     - 256.8
     - 167.3
     - 167.6
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - 249.0
     - 260.3
     - 160.6
     - 167.8
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - 263.4
     - 264.0
     - 169.3
     - 169.8
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - 263.2
     - 263.8
     - 169.1
     - 169.5
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - 259.2
     - 260.1
     - 166.8
     - 167.9
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - 258.3
     - 258.5
     - 166.1
     - 166.3

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - mean arrival (ps)
     - insertion max (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 20,458
     - 227.1 to 259.2
     - 281.2
     - 32.1
   * - ``clk``
     - FF
     - 20,458
     - 146.9 to 165.5
     - 177.5
     - 18.6
   * - ``cfg_clk``
     - SS
     - 75
     - 81.3 to 85.3
     - 93.4
     - 4.0
   * - ``cfg_clk``
     - FF
     - 75
     - 49.8 to 55.3
     - 59.2
     - 5.5

Against the mean arrival at the registers, the register file pins arrive from
17.3 ps early to 10.3 ps late at SS, and from 7.1 ps early to 9.6 ps late at
FF. Taken over all 20,458 clock pins of ``clk``, the 30 register file pins
included, the report passes both limits.

Timing models of the grade
--------------------------

``make 1200-compare-models`` compares the grade's models with its routed
block as described under Timing models against the block, and writes its
table to ``build/1200/models-compare/1200/table.txt``. On the release 3.2
views it passes in all eighteen comparisons (run record *models-04*). The
table gives the worst figure over each group's ports in the functional full
set, the block's first and then the model's.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``tile_inputs``
     - setup
     - 152.4 / 150.8
     - 87.2 / 85.6
     - 51.9 / 50.0
   * - ``tile_inputs``
     - hold
     - 165.4 / 167.5
     - 130.2 / 132.2
     - 115.4 / 117.7
   * - ``tile_ready``
     - clock to output, max
     - 565.7 / 568.0
     - 421.8 / 424.0
     - 342.9 / 345.4
   * - ``tile_ready``
     - clock to output, min
     - 355.8 / 357.2
     - 267.6 / 269.2
     - 217.0 / 218.8
   * - ``line_outputs``
     - clock to output, max
     - 520.0 / 522.3
     - 392.1 / 394.4
     - 320.5 / 323.0
   * - ``line_outputs``
     - clock to output, min
     - 323.7 / 325.1
     - 241.1 / 242.6
     - 195.6 / 197.3
   * - ``line_ready``
     - setup
     - 11.5 / 9.9
     - -8.0 / -9.7
     - -18.0 / -19.9
   * - ``line_ready``
     - hold
     - 170.6 / 172.6
     - 135.7 / 137.7
     - 116.4 / 118.7
   * - ``register_inputs``
     - setup
     - 41.5 / 41.2
     - 21.6 / 21.4
     - 12.8 / 12.6
   * - ``register_inputs``
     - hold
     - 17.7 / 18.1
     - 18.2 / 18.5
     - 23.0 / 23.3
   * - ``register_outputs``
     - clock to output, max
     - 377.0 / 377.5
     - 270.4 / 271.0
     - 209.2 / 209.6
   * - ``register_outputs``
     - clock to output, min
     - 193.1 / 193.4
     - 140.2 / 140.3
     - 109.0 / 109.1
   * - ``reset_inputs``
     - setup, ``cfg_clk`` flops
     - 36.2 / -37.2
     - 24.2 / -33.0
     - 18.9 / -29.8
   * - ``reset_inputs``
     - setup, ``clk`` flops
     - 32.6 / -178.9
     - 22.7 / -141.8
     - 16.4 / -123.2

The grade's timing patch writes the output queue's in-flight beat count as
gates, so synthesis puts no full adder between ``line_ready`` and its
registers, and the models keep every ``line_ready`` path. In the bare and
slew sets ``line_ready`` agrees within 0.05 ps, and every figure but the
reset inputs' within 0.7 ps. The differences beyond 1 ps lie within the
listed bounds: the reset inputs' checks (up to 211.7 ps on ``clk`` flops and
78.0 ps on ``cfg_clk`` flops), the driving cell of ``clk`` (up to 2.6 ps) and,
in the scan shift models, the scan inputs' wires (4.0 ps at ``scan_in[2]`` in
the slew set, 4.3 ps with the driving cells). The TT figures lie between
those of SS and FF.


Tall outline
============

The tall outline is the function of the 2.0 ECO database, synthesized from
the weights RTL at ``LANES`` = 3 for a 909 ps ``clk`` and laid out anew on an
outline of 1:1.5, width to height. It has the 15 register files of the 2.0
block, which stand in two columns flush with the west and east core edges as
specified in *Nautical-CC plan*, section Tall outline. Its first placement is
recorded in the run record *tall-01: first placement of the tall outline*,
and its layout and sign-off in *tall-02: the tall outline's layout and
sign-off*.

Views of the tall outline
-------------------------

Every ``make tall-TARGET`` runs ``TARGET`` of the same flow in ``build/tall``
with ``FLOORPLAN_STYLE=columns``, the tall outline's constraints
(``constraints/nautical_cc_tall.func.sdc`` and ``.shift.sdc``) and
``VIEW_CELL=nautical_cc_tall``. The constraints are release 2.0's in content,
and only the comments that name an edge differ. You build and check the views
as for the derivative: ``make tall-gds``, ``make tall-views THREADS=4``,
``make tall-check-views``, and ``make tall-update-views`` to copy a changed
abstract or model to ``views/tall``. Sign-off's ``rebuilt`` check holds the
committed files to the ones just written. The cell name is set in each file as
described under Four-lane derivative, with ``nautical_cc_tall`` in place of
``nautical_cc_lanes4``. Hand off the GDS from ``build/tall/views``, never
``build/tall/flow/6_final.gds``.

The view check also holds every signal pin of the LEF to its own edge, and
fails on a pin that reaches another edge or none. For the tall outline
``flow/tall.mk`` gives it the edges through ``VIEW_PIN_EDGES``: ``tile_*``
north, ``line_*`` south, and ``cfg_*``, ``scan_*``, ``clk`` and ``rst_n``
west. On the tall outline's views it passed with 0 misses (165 pins north, 165
south and 97 west). On a copy of the LEF with ``tile_data[5]`` moved to the east edge the
check failed with exit 1::

  views: LEF pin edges: 165 north, 165 south, 97 west; 1 on another edge: MISS
  views: MISS LEF: tile_data[5] reaches the east edge, not the north edge
  views: FAIL

The shape check, which holds each pin to its place in the DEF, failed on the
same pin.

Abstract and pins
-----------------

The die of the tall outline's routed database (``make tall-gds``) runs from
(0, 0) to (157.572, 234.630) um. The abstract written by ``make tall-views``
has ``SIZE 157.572 BY 234.630``, ``ORIGIN 0.000 0.000`` and ``FOREIGN
nautical_cc_tall 0.000 0.000``. M1 to M9 are obstructed over the whole die,
and ``VDD`` and ``VSS`` are on M9, with 14 straps each.

.. list-table::
   :header-rows: 1
   :widths: 8 7 7 46 16 16

   * - edge
     - layer
     - pins
     - order
     - pin centers (um)
     - pitch (um)
   * - north
     - M5
     - 165
     - west to east: ``tile_valid``, ``tile_ready``, ``tile_last``,
       ``tile_addr[0]`` to ``[33]``, ``tile_data[0]`` to ``[127]``
     - x = 33.324 to 124.236
     - 0.528 or 0.576 (0.554 mean)
   * - south
     - M5
     - 165
     - west to east: ``line_valid``, ``line_ready``, ``line_last``,
       ``line_addr[0]`` to ``[33]``, ``line_data[0]`` to ``[127]``
     - x = 33.324 to 124.236
     - 0.528 or 0.576 (0.554 mean)
   * - west
     - M4
     - 97
     - south to north: ``scan_out[8]`` to ``[0]``, ``scan_in[8]`` to
       ``[0]``, ``cfg_rdata[31]`` to ``[0]``, ``clk``, ``cfg_clk``,
       ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``,
       ``cfg_addr[0]`` to ``[5]``, ``cfg_wdata[0]`` to ``[31]``,
       ``rst_n``, ``scan_en``, ``scan_mode``
     - y = 107.340 to 126.540, ``clk`` at 117.324
     - 0.192, and 0.576 on each side of ``clk``
   * - east
     -
     - 0
     -
     -
     -

The east edge has no pins. The tile and line ports keep release 2.0's bit
order, which now reads from west to east, and their pins stand on M5, the
layer that crosses the north and south edges. The west pins form one row.
``clk`` lies 9 nm north of the edge's midpoint (117.315 um), with
``cfg_rdata[0]`` 0.576 um to its south at 116.748 um and ``cfg_clk`` 0.576 um
to its north at 117.900 um. The order on the west edge is not that of the 2.0
south edge, because ``cfg_rdata``, ``scan_in`` and ``scan_out`` (50 pins) lie
south of ``clk`` and the other 46 pins north of it.

The tall outline is not a drop-in replacement for the 2.0 block, the
derivative or the grade. Its outline is 75.708 um narrower and 77.490 um
taller than 233.280 x 157.140 um, the tile and line ports moved from the west
and east edges to the north and south, and the register port from the south
edge to the west. A chip must place and route to the tall outline's abstract
as to a new block, as *Nautical-CC integration notes*, section Tall outline,
describes.

Clock insertion, tall outline
-----------------------------

All figures below come from ``make tall-clock-report`` on the tall outline's
routed database, built by ``make tall-gds``, with its extracted parasitics
(run record *tall-02*). Insertion, skew and their limits are defined as under
Clock insertion, frozen database.

.. list-table::
   :header-rows: 1

   * - register file
     - master
     - column
     - ``rclk`` SS (ps)
     - ``wclk`` SS (ps)
     - ``rclk`` FF (ps)
     - ``wclk`` FF (ps)
   * - ``g_lmem[0].u_lmem.g_macro.u_macro``
     - 64x64
     - east
     - 247.5
     - 248.1
     - 160.3
     - 160.9
   * - ``g_lmem[1].u_lmem.g_macro.u_macro``
     - 64x64
     - west
     - 253.5
     - 254.3
     - 164.6
     - 165.3
   * - ``g_trial[0].u_trial.g_macro.u_macro``
     - 64x64
     - east
     - 251.1
     - 250.4
     - 164.8
     - 164.2
   * - ``g_trial[1].u_trial.g_macro.u_macro``
     - 64x64
     - east
     - 251.1
     - 252.2
     - 164.9
     - 165.1
   * - ``g_trial[2].u_trial.g_macro.u_macro``
     - 64x64
     - west
     - 261.3
     - 261.7
     - 173.8
     - 174.2
   * - ``u_queue0.g_macro.u_macro``
     - 64x64
     - east
     - 253.7
     - 253.7
     - 167.6
     - 167.7
   * - ``u_queue1.g_macro.u_macro``
     - 64x64
     - east
     - 253.3
     - 253.3
     - 167.6
     - 167.6
   * - ``u_queue2.g_macro.u_macro``
     - 64x64
     - west
     - 254.2
     - 255.8
     - 166.1
     - 167.8
   * - ``u_queue3.g_macro.u_macro``
     - 64x64
     - west
     - 253.0
     - 252.7
     - 164.9
     - 164.6
   * - ``u_r1.g_macro.u_macro``
     - 64x64
     - east
     - 247.4
     - 249.1
     - 160.1
     - 160.7
   * - ``u_r2.g_macro.u_macro``
     - 64x64
     - west
     - 267.0
     - 266.8
     - 172.8
     - 172.7
   * - ``u_raw0.g_macro.u_macro``
     - 128x64
     - east
     - 264.5
     - 264.6
     - 170.3
     - 170.4
   * - ``u_raw1.g_macro.u_macro``
     - 128x64
     - east
     - 264.4
     - 263.7
     - 170.3
     - 169.7
   * - ``u_raw2.g_macro.u_macro``
     - 128x64
     - west
     - 250.0
     - 251.3
     - 162.4
     - 163.6
   * - ``u_raw3.g_macro.u_macro``
     - 128x64
     - west
     - 249.7
     - 248.9
     - 162.1
     - 161.4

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
     - 250.9
     - 275.7
     - 21.1
   * - ``clk``
     - FF
     - 20,428
     - 157.2
     - 175.9
     - 18.3
   * - ``cfg_clk``
     - SS
     - 74
     - 86.6
     - 89.3
     - 3.1
   * - ``cfg_clk``
     - FF
     - 74
     - 52.8
     - 58.2
     - 5.6

The four corner macros are raw 1 (``u_raw1``, north-east), raw 2
(``u_raw2``, north-west), queue 1 (``u_queue1``, south-east) and queue 2
(``u_queue2``, south-west). Their clock pins reach at most 264.4, 251.3,
253.3 and 255.8 ps at SS, and 170.3, 163.6, 167.6 and 167.8 ps at FF. The
latest register file pins are not at a corner but in the west column's
middle pairs, at R2 (267.0 ps at SS) and trial 2 (174.2 ps at FF).

At FF every register file pin lies within the flops' insertion range. At SS
eight lie below its lower end by at most 3.5 ps: both pins of L0, of R1 and
of raw 3, the ``rclk`` of raw 2 and the ``wclk`` of trial 0. Against the mean
arrival at the registers, the register file pins arrive from 9.9 ps early to
8.8 ps late at SS, and from 4.1 ps early to 8.5 ps late at FF. Taken over all
20,458 clock pins of ``clk``, the 30 register file pins included, insertion
is at most 275.7 ps at SS and 175.9 ps at FF, the skew is 22.3 ps and
18.3 ps, and the report passes both limits.

Timing models of the tall outline
---------------------------------

``make tall-compare-models`` compares the tall outline's models with its
routed block as described under Timing models against the block, and writes
its table to ``build/tall/models-compare/tall/table.txt``. It compares the
SS, TT and FF models, in the functional mode and in scan shift, each with the
full, bare and slew constraint sets, and it passed in all eighteen (exit 0).
The table gives the worst figure over each group's ports in the
functional full set, the block's first and then the model's.

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - tile inputs
     - hold
     - 154.6 / 155.6
     - 127.2 / 128.4
     - 113.6 / 114.8
   * - tile inputs
     - setup
     - 115.9 / 115.2
     - 59.5 / 58.6
     - 29.0 / 28.1
   * - ``tile_ready``
     - clock to output, max
     - 436.2 / 437.4
     - 330.4 / 331.8
     - 273.2 / 274.6
   * - ``tile_ready``
     - clock to output, min
     - 330.5 / 331.3
     - 247.4 / 248.3
     - 201.1 / 201.9
   * - line outputs
     - clock to output, max
     - 531.3 / 532.9
     - 397.3 / 398.8
     - 325.6 / 327.1
   * - line outputs
     - clock to output, min
     - 326.7 / 327.3
     - 244.3 / 245.1
     - 198.6 / 199.4
   * - ``line_ready``
     - hold
     - 148.0 / 149.0
     - 123.0 / 124.1
     - 111.8 / 113.0
   * - ``line_ready``
     - setup
     - 90.0 / 89.2
     - 48.7 / 47.8
     - 30.9 / 30.0
   * - register inputs
     - hold
     - 14.3 / 14.5
     - 15.9 / 16.0
     - 21.8 / 21.9
   * - register inputs
     - setup
     - 44.3 / 44.2
     - 23.6 / 23.5
     - 14.2 / 14.1
   * - register outputs
     - clock to output, max
     - 328.7 / 329.1
     - 235.5 / 235.7
     - 183.0 / 183.2
   * - register outputs
     - clock to output, min
     - 189.7 / 189.9
     - 138.1 / 138.1
     - 107.7 / 107.7
   * - resets
     - setup, ``cfg_clk`` flops
     - 35.5 / -37.2
     - 23.7 / -33.0
     - 18.2 / -30.4
   * - resets
     - setup, ``clk`` flops
     - 32.1 / -177.9
     - 22.3 / -140.8
     - 16.1 / -122.1

Only two of the three differences that release 2.0 lists in
``flow/models.mk`` appear, and both lie within its bounds. The reset inputs'
checks read up to 211.5 ps lower in the models on ``clk`` flops, against
230 ps, and up to 78.1 ps lower on ``cfg_clk`` flops, against 90 ps. With the
driving cell on ``clk`` the line outputs and ``tile_ready`` move by up to
1.6 ps, against 3 ps, and the hold of the tile inputs and of ``line_ready``
by 1.2 ps. Without drivers every other group agrees within 0.7 ps, and at a
40 ps transition on every input it agrees within 0.7 ps as well. The slew
bound at ``tile_addr`` was therefore not needed at any corner. The TT figures
lie between those of SS and FF.

In scan shift every figure of a functional port equals its functional figure
within 0.002 ps. The models are written from the functional constraints,
which hold ``scan_en`` and ``scan_in`` at 0, so they have no arc at
``scan_in`` and no timing group at ``scan_out``. Until release 2.3 the 72
figures of the scan ports in each shift set were therefore listed as left out
of the models. Since release 2.4 the shift sets compare the scan shift
models, which time those ports too (see Scan shift timing models).
Arcs and checks through the register files are estimates in these models as
in every other, because the register files' typical view serves every
corner.


Open points
===========

* The timing models differ from the block beyond 1 ps in three places,
  listed under Timing models against the block: the reset inputs' checks,
  the ``clk`` port's driving cell, and the input slew tables of the long
  ``tile_addr`` wires. The derivative's models differ in the same places,
  with the larger bounds given under Timing models of the derivative.
* The three SPEF files of each database are identical but for their
  comment, because the platform has one set of extraction rules.
