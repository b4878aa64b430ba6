===========================
Nautical-CC release notes
===========================

Release 3.2
===========

Release 3.2 corrects the timing models of the 1,200 MHz grade. The grade's
release 3.1 models asked up to 3.2 ps too little setup of ``line_ready``,
because the model writer leaves out paths through an arc between two outputs
of one cell, and the grade's worst ``line_ready`` paths passed a full
adder's ``CON`` to ``SN`` arc. The grade was laid out again, and its
abstract is byte-identical to release 3.1's, so it is a drop-in replacement
for its 3.1 release in a chip layout. Its netlist, routed database and
timing models are new. The frozen, ECO, metal, four-lane and tall databases
are release 3.1's, unchanged.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - grade RTL
     - The grade's timing patch writes the output queue's in-flight beat
       count as gates, so synthesis puts no full adder behind
       ``line_ready``. Every register and its next-state function are the
       weights RTL's, and ``make equiv-1200-weights``, a new own check of
       the grade, proves the routed netlist equal to the weights RTL.
   * - grade layout
     - Laid out again on the released core: 108,858 synthesized cells and
       126,341 placed.
   * - grade timing models
     - ``make 1200-compare-models`` passes in all eighteen comparisons.
       ``line_ready``'s setup agrees within 0.05 ps without driving cells.
   * - release sums
     - ``make check-release-3.2`` (``runs/release-3.2.sha256``) holds the
       netlists and routed DEFs of all six databases. Release 3.1 is built
       and checked at 7b7054d.

What was run
------------

The grade's whole sign-off ran from clean clones with the release bars
(*models-04*). The run of 30f2cbb passed every check but ``record``, whose
setup figure had moved by more than its allowance; after the grade's layout
figures were recorded again, the run of 456680d gave SIGNOFF PASS with 30
checks and every own check. The other five databases were not run again:
their inputs are unchanged since 7b7054d, and their netlists and routed
DEFs equal the release 3.1 sums.

.. list-table::
   :header-rows: 1

   * - database
     - setup SS
     - hold FF
     - cell power
   * - grade (833 ps)
     - +29.2 ps
     - +5.9 ps
     - 47.28 mW

What stays open
---------------

* DRC covers the grade's default draw, 77 of 384 windows, on its new GDS.
* The open items of release 3.1 below stand, but for the grade's model
  comparison, which is mended.

Release 3.1
===========

Release 3.1 mends the register port, lays out all six databases again with
the mend, and adds the metal-only ECO ``nautical_cc_metal`` on the release
3.1 ECO database (*Nautical-CC metal-only ECO*). Every abstract is
byte-identical to release 3.0's, so each block is a drop-in replacement for
its 3.0 or 2.x release in a chip layout. Every netlist, routed database and
timing model is new.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - register port
     - An ``rst_n`` that met an acknowledge made the port perform and
       acknowledge the access again. The cfg_clk side now clears its request
       level during ``rst_n`` and raises it again only for a request whose
       ``cfg_ack`` was never shown, and the clk side starts no access in
       reset. *Nautical-CC interface*, sections Register port and Requests
       that meet, give the outcome (*port-01*).
   * - testbench
     - The ``reset_access`` run lowers ``rst_n`` just before the acknowledge
       of a read or a write and holds ``cfg_req`` one to four edges after
       it. It failed on the release 3.0 RTL and passes on all six sources.
   * - outline
     - The floorplan keeps each database's released core, because the new
       netlists would have moved every die by a site or a row.
   * - metal-only change
     - ``flow/9_1_metal_edit.tcl`` finds the gates that it edits from the
       flops back, by function, and routes again, whole, the nets around the
       two edited read gates that have no shape from V4 up. 12 spare gates
       of groups 004, 005 and 016 and 210 nets on M1 to M4 change; no cell
       and no shape from V4 up changes (``make metal-compare``).
   * - release sums
     - ``make check-release-3.1`` (``runs/release-3.1.sha256``) holds the
       netlists and routed DEFs of all six databases. Releases 2.0 to 3.0
       are built and checked at their own commits: 6f4992c, 5364d69,
       4c1c31f, 9159b33 and 4706c01.
   * - model comparisons
     - Every database takes the four-lane derivative's bounds at
       ``tile_addr``, and the reset bounds follow the new trees (240 ps on
       ``clk``, 100 ps on ``cfg_clk``). The grade's comparison fails at
       ``line_ready`` (see What stays open).

What was run
------------

Every database was laid out again on the working build (*port-01*) and then
signed off from clean clones with the release bars (*signoff-11*). The
frozen, ECO, metal and grade runs of 31e86c6 gave SIGNOFF PASS with every
own check. The four-lane run gave SIGNOFF PASS, and its floorplan check
failed because the check stopped following the buffers on ``scan_en``
after 16 levels. The tall outline's run failed ``record`` on its lower cell
power, and the same floorplan check, which did not take a clock inverter in
that chain as a buffer. After the check's two fixes and the tall outline's
new power record, the four-lane derivative ran again from a clean clone of
a48e0b1 and the tall outline from one of 7b7054d, and both gave SIGNOFF
PASS with every own check and exit 0. Those commits
differ from 31e86c6 in the floorplan check and the record alone.
``make check-release-3.1`` holds the netlists and routed DEFs of all six
release builds.

.. list-table::
   :header-rows: 1

   * - database
     - setup, SS
     - hold, FF
     - cell power
   * - frozen
     - +32.1 ps
     - +4.8 ps
     - 44.94 mW
   * - ECO
     - +20.2 ps
     - +4.8 ps
     - 43.91 mW
   * - metal
     - +20.2 ps
     - +4.8 ps
     - 43.91 mW
   * - four-lane
     - +32.2 ps
     - +2.7 ps
     - 50.34 mW
   * - grade (833 ps)
     - +25.3 ps
     - +3.4 ps
     - 47.04 mW
   * - tall outline
     - +25.6 ps
     - +4.5 ps
     - 42.77 mW

What stays open
---------------

* DRC covers each GDS's default draw (77 of 384 windows, 89 of 442 for the
  four-lane derivative), and on the metal GDS five more draws, 256 of 384
  windows with all 8 that its change touches. No marker beyond
  the stock rules was found.
* The grade's timing model reads ``line_ready``'s setup up to 2.9 ps lower
  than the block in the bare set (4.5 ps in the slew set), and its
  comparison fails; the cause was not found.
* A new mutant survives in every database: ``req_seen``'s reset held off,
  which the mend makes unobservable at the ports (*signoff-11*).
* The tall outline's recorded figures were renewed for power alone; the
  other five databases keep the records of their earlier releases, which lie
  within 2% of release 3.1's.

Release 3.0
===========

Release 3.0 puts spare cells into the base layers of the shipping pair, the
frozen database and the error weights ECO built on it. The RTL stays frozen
at ce10e80, the synthesized netlist is byte-identical to release 2.0's, and
the ECO's patches and scripts are unchanged. The derivatives are built
without spares (``SPARES=0``) and their netlists and routed DEFs still equal
their release sums.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - spare stage
     - ``flow/3_1_spare_cells.tcl`` after global placement: 129 groups of 14
       LVT cells, one in each 16 um grid square with room, inputs and the
       flop's D tied to the group's own tie cell, outputs open, the flop on
       ``clk``, gates and ties dont_touch, held firm through legalization
       (1,806 cells, 152.35 um2).
   * - floorplan check
     - The group count against the grid, each group's cells, ties and open
       outputs, a reach of at most 20 um by Manhattan distance, and
       utilization with and without the spares (53.89% and 54.33%). ``make
       check-floorplan-fault`` shows it failing with one group removed.
   * - views
     - The abstracts are release 2.0's, unchanged. The timing models of both
       databases are new and compared with the routed blocks (18 of 18
       comparisons each). Spare maps in ``views/spares``.
   * - release sums
     - ``make check-release-3.0`` (``runs/release-3.0.sha256``) replaces
       ``check-release-2.0`` at the head. Release 2.0 is built from its own
       commit, 6f4992c, where ``check-release-2.0`` still runs.
   * - documents
     - The specification's Spare cells section derives the count, pitch,
       area and power; the hand-off notes give the spare map and how a
       metal-only change is made.

What was run
------------

The working build's runs are in *spares-01*; the release runs from a clean
clone are in *signoff-10*.

Release 2.4
===========

Release 2.4 is commit 75fcee8. It changes no database: the netlists and
routed DEFs of all five databases equal their release sums. It adds scan
shift timing models for every database, the tall outline's locked die goal,
a placed-unit report that the specification's tall outline section now
cites, and DRC draws toward every window of the released GDS.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - scan shift timing models
     - ``CELL_shift_ss.lib``, ``_shift_tt.lib`` and ``_shift_ff.lib``
       (libraries ``CELL_shift_CORNER``) for the frozen, ECO, derivative,
       grade and tall outline databases, written from each database's shift
       SDC view, one session a corner, with checks at every ``scan_in`` and
       clock-to-outputs at every ``scan_out``. Committed in ``views/`` beside
       the functional models, which are unchanged, and held by ``rebuilt``.
   * - model comparison
     - The shift sets compare the shift models, every port included. Three
       differences beyond 1 ps are traced and listed (*Nautical-CC
       hand-off*, section Scan shift timing models). ``make
       check-models-fault`` shows the comparison failing on a model without
       one ``scan_in`` arc.
   * - view check
     - Each shift model must time every ``scan_in`` and ``scan_out``.
   * - tall outline limits
     - The locked limits hold its derived outline as a goal of at most
       37,000 um2 (36,971 um2 measured).
   * - specification
     - The tall outline section gives where placement put each unit, from
       ``make tall-units-report``, and why no region holds it.
   * - DRC
     - ``flow/drc_windows.py`` names the windows that no draw has checked.
       The draws and their coverage are in ``runs/drc-06.rst``.
   * - hand-off notes
     - A table of which model serves which mode and corner of each
       database, and the shift models in the views notes; the advice to time
       scan shift from the netlist alone is gone.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the five model comparisons in both modes at SS, TT and FF
     - 18 of 18 passed in each database (``runs/models-03.rst``)
   * - ``make check-models-fault``
     - each shift set failed on the missing arc, so the target passed
   * - ``make signoff`` with ``--release`` from a clean clone of 75fcee8
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,732 s
   * - ``make signoff-eco`` with ``--release`` from a clean clone of 75fcee8
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 3,253 s
   * - ``make signoff-lanes4`` with ``--release`` from a clean clone of
       75fcee8
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,599 s
   * - ``make signoff-1200`` with ``--release`` from a clean clone of
       75fcee8
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,318 s
   * - ``make signoff-tall`` with ``--release`` from a clean clone of
       75fcee8
     - SIGNOFF PASS, 30 checks (die goal included), own checks pass,
       exit 0, 2,446 s
   * - ``make check-release-2.0`` in the ECO clone, ``check-release-2.1``,
       ``check-release-2.2`` and ``check-release-2.3`` in their clones; all
       four on the working build
     - the netlists and DEFs equal their releases', exit 0
   * - ``.ci/run`` in a clean clone of 75fcee8 with an empty home folder
     - 21 passed, 0 failed, exit 0, 933 s
   * - DRC draws (``runs/drc-06.rst``)
     - 18 more on the frozen GDS (346 of 384 windows), 32 more on the ECO
       GDS (345 of 384), 1 on the tall outline (293 of 384), 2 on the grade
       (287 of 384) and 7 on the derivative (353 of 442), none with a marker

What stays open
---------------

DRC: 38 frozen, 39 ECO, 91 tall outline, 97 grade and 89 derivative
windows have no clean draw yet, listed in ``runs/drc-06.rst``. The deck draws
the register-file rows and the die's corners less often. The derivative's
shift model asks up to 9.9 ps more hold at ``line_ready`` than the block, for
a cause not found. The typical-only register files, the mutant survivors and
the tall outline's higher static drop stay open as in release 2.3 (README,
section What is open).

Release 2.3
===========

Release 2.3 is commit 9159b33. It adds a fifth database, the tall outline
``nautical_cc_tall``: the three-lane block with the error weights at 909 ps,
hardened on a 1:1.5 outline (157.572 x 234.630 um from the origin) for a slot
between the GPU L2 and the system-cache slice. The tile port is on the north
edge, the line port on the south edge, and the register port, scan, resets
and clocks on the west edge. The register files stand in two columns. Its
hand-off views carry the cell name ``nautical_cc_tall``, and it is not a
drop-in replacement for any earlier block (*Nautical-CC integration notes*,
section Tall outline). The 2.0, 2.1 and 2.2 databases are unchanged, and
2.0's stay the acceptance deliverables.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - tall outline sources
     - ``make tall-source`` writes ``rtl/`` with ``eco/rtl.patch`` and
       ``tb/`` with ``eco/tb.patch`` into ``build/tall``, and ``make
       check-tall-source`` holds the copy to exactly that.
   * - constraints
     - ``constraints/nautical_cc_tall.func.sdc`` and ``.shift.sdc``, release
       2.0's in content with their edge comments. The released SDC files are
       unchanged.
   * - floorplan
     - ``FLOORPLAN_STYLE=columns`` builds the pairs in columns from the same
       queries and settings as the rows, with the aspect 1:1.5 and the pins
       turned a quarter clockwise. The first M7 and M9 straps stand 5 um from
       the core edge in the columns and 4 um in the rows.
   * - hold repair on the routes
     - In the columns the flow repairs hold on the extracted routes up to the
       5 ps margin. The rows keep their trigger at 0 ps.
   * - checks
     - The floorplan check holds each database to its own aspect, pin edges
       and rows or columns, and the view check holds every LEF pin to its
       edge. ``make check-release-2.2`` holds the grade's netlists and routed
       DEF to the sums of a build of 4c1c31f.
   * - reports
     - The risk report adds the L0 read bus and the register port.
       ``flow/report_escape.py`` counts the tracks that leave each register
       file toward the logic on a routed DEF.
   * - sign-off
     - ``signoff/nautical_cc_tall.toml`` with the locked limits and ``make
       signoff-tall`` with the own checks of the grade. The grade's limits
       now hold its die goal (37,800 um2).
   * - views
     - ``views/tall`` holds the tall outline's abstract and SS, TT and FF
       models.
   * - CI
     - ``.ci/run`` also runs the tall outline's source check, design and
       bench, its placement with its checks, the equivalence of its placed
       netlist and its early sign-off.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff-tall SIGNOFF_ARGS=--record`` in the working checkout,
       first layout
     - SIGNOFF PASS, 29 checks, static drop 2.32%, which the grid change
       then lowered
   * - the same on the final layout
     - SIGNOFF FAIL on ``rebuilt`` alone (stale committed views), 28 checks
       passed, own checks pass; ``--only rebuilt`` passed after the views
       were replaced
   * - ``make signoff-tall`` with ``--release`` from a clean clone of
       9159b33 with an empty build folder
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,830 s
   * - ``make signoff`` with ``--release`` from a clean clone of 9159b33
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,534 s
   * - ``make signoff-eco`` with ``--release`` from a clean clone of 9159b33
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 2,949 s
   * - ``make signoff-lanes4`` with ``--release`` from a clean clone of
       9159b33
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 2,854 s
   * - ``make signoff-1200`` with ``--release`` from a clean clone of
       9159b33
     - SIGNOFF PASS, 30 checks (die goal included), own checks pass, exit 0,
       2,502 s
   * - ``make check-release-2.0`` in the ECO clone, ``make
       check-release-2.1`` in the derivative's clone, ``make
       check-release-2.2`` in the grade's clone
     - the 2.0, 2.1 and 2.2 netlists and DEFs equal their releases', exit 0
   * - ``.ci/run`` in a clean clone of 9159b33 with an empty home folder
     - 21 passed, 0 failed, exit 0, 942 s

The tall outline's first placement is recorded in ``runs/tall-01.rst``, its
layout and sign-off in ``runs/tall-02.rst``, the release runs in
``runs/signoff-08.rst`` and the DRC draws in ``runs/drc-05.rst``.

What stays open
---------------

The tall outline's limits have no die goal yet. Its static drop (1.83%) is
higher than the rows', worst at an outer register file of the east column.
The DRC windows that no draw has checked, the functional-mode models, the
typical-only register files and the mutant survivors stay open as in
release 2.2 (README, section What is open).

Release 2.2
===========

Release 2.2 is commit 4c1c31f. It adds a fourth database, the 1,200 MHz speed
grade ``nautical_cc_1200``: the three-lane block with the error weights,
hardened for an 833 ps ``clk``, so that eight instances fill half of an
LPDDR5X-9600 x64 channel. It is ``rtl/`` with ``eco/rtl.patch`` at ``LANES`` =
3 and the grade's own timing patch, which is empty, built by the same flow in
``build/1200`` with its own constraints, on an outline of its own (236.790 x
159.570 um from the origin). Its hand-off views carry the cell name
``nautical_cc_1200``, and it is not a drop-in replacement for the 2.0 block
(*Nautical-CC integration notes*, section 1,200 MHz speed grade). The 2.0 and
2.1 databases are unchanged, and 2.0's stay the acceptance deliverables.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - grade sources
     - ``make 1200-source`` writes ``rtl/`` with ``eco/rtl.patch`` and
       ``speed/nautical_cc_1200.patch``, and ``tb/`` with ``eco/tb.patch``,
       into ``build/1200``. ``make check-1200-source`` holds the copy to
       exactly that.
   * - grade constraints
     - ``constraints/nautical_cc_1200.func.sdc`` and ``.shift.sdc``: ``clk``
       at 833 ps and the crossing and reset bound at 800 ps. The released
       SDC files are unchanged.
   * - grade flow
     - ``make 1200-TARGET`` runs any flow target on the copy in
       ``build/1200``. Synthesis prices SLVT cells at 0.2 for the grade, so
       that 833 ps is met within the SLVT share.
   * - grade sign-off
     - ``signoff/nautical_cc_1200.toml`` with the locked limits (52.4 mW cell
       power cap, register file power at 1.2 GHz), and ``make signoff-1200``
       with the own checks of release 2.1.
   * - views
     - ``views/1200`` holds the grade's abstract and SS, TT and FF models.
   * - reports
     - The placed timing report lists endpoints within 50 ps by unit and
       logic depth. The enable report takes the 55 ps subtree estimate off
       each enable at placement, counts each gate's registers and times the
       routed database. The risk report adds the lane sums, the refine
       squares and products and ``line_ready``.
   * - model comparison
     - ``make compare-models`` compares SS, TT and FF in both modes, on every
       database.
   * - release checks
     - ``make check-release-2.1`` holds the derivative's netlists and routed
       DEF to the sums of a build of 5364d69.
   * - DRC draws
     - Each draw's window list is kept in ``runs/drc-windows``.
   * - CI
     - ``.ci/run`` also runs the grade's source check, design and bench, its
       placement with its checks, the equivalence of its placed netlist and
       its early sign-off.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff-1200 SIGNOFF_ARGS=--record`` in the working checkout
     - SIGNOFF PASS, 29 checks, own checks pass, exit 0, 2,504 s
   * - ``make signoff-1200`` with ``--release`` from a clean clone of
       4c1c31f with an empty build folder
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 3,199 s
   * - ``make signoff`` with ``--release`` from a clean clone of 4c1c31f
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 3,044 s
   * - ``make signoff-eco`` with ``--release`` from a clean clone of 4c1c31f
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 3,768 s
   * - ``make signoff-lanes4`` with ``--release`` from a clean clone of
       4c1c31f
     - SIGNOFF PASS, 30 checks (die goal included), own checks pass, exit 0,
       3,640 s
   * - ``make check-release-2.0`` in the ECO clone, ``make
       check-release-2.1`` in the derivative's clone
     - the 2.0 and 2.1 netlists and DEFs equal their releases', exit 0
   * - ``.ci/run`` in a clean clone of 76c4efe with an empty home folder
     - 16 passed, 0 failed, 910 s

The grade's first placements are recorded in ``runs/speed-01.rst``, its
layout and sign-off in ``runs/grade-01.rst``, the model comparison in
``runs/models-02.rst``, the release runs in ``runs/signoff-07.rst`` and the
DRC draws in ``runs/drc-04.rst``.

Release 2.1
===========

Release 2.1 is commit 5364d69. It adds a third database, the four-lane
derivative ``nautical_cc_lanes4``: the frozen RTL with the error weights
patch applied as RTL, at ``LANES`` = 4, with 16 register files, built by the
same flow in ``build/lanes4`` on an outline of its own (250.992 x 169.020 um
from the origin). Its hand-off views carry the cell name
``nautical_cc_lanes4``, so that a chip library can hold it beside the 2.0
block, and it is not a drop-in replacement for that block (*Nautical-CC
integration notes*, section Four-lane derivative). Release 2.0's frozen and
ECO databases are unchanged and stay the acceptance deliverables.

What was added
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - derivative sources
     - ``make lanes4-source`` writes ``rtl/`` with ``eco/rtl.patch`` and
       ``LANES`` = 4, and ``tb/`` with ``eco/tb.patch``, into
       ``build/lanes4``. ``make check-lanes4-source`` holds the copy to
       exactly that.
   * - derivative flow
     - ``make lanes4-TARGET`` runs any flow target on the copy in
       ``build/lanes4``. Synthesis infers 629 gates with the 2.0 widths and
       enable estimate. The floorplan derives the outline from the
       derivative's netlist, with trial 3 beside trial 2 in the south row.
   * - derivative sign-off
     - ``signoff/nautical_cc_lanes4.toml`` with the locked limits (57.0 mW
       cell power cap), and ``make signoff-lanes4`` with the own checks of
       release 2.0, the source check and the view check.
   * - views
     - ``views/lanes4`` holds the derivative's abstract and SS, TT and FF
       models under its cell name. The view check also holds the cell name
       of the GDS and of the SDC views. The 2.0 views are byte-identical.
   * - release 2.0 check
     - ``make check-release-2.0`` holds the 2.0 synthesized, joined and
       routed netlists and routed DEFs to their release 2.0 checksums.
   * - risk report
     - ``make risk-report`` times the trial reads, the L1 read bus and mode
       select at placement and on the routed database.
   * - CI
     - ``.ci/run`` also runs the derivative's source check, design and bench,
       its placement with the floorplan checks, the equivalence of its placed
       netlist and its early sign-off.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make signoff-lanes4 SIGNOFF_ARGS=--record`` in the working checkout
     - SIGNOFF PASS, 29 checks, own checks pass, exit 0, 52 minutes
   * - ``make signoff-lanes4`` with ``--release`` from a clean clone of
       5364d69 with an empty build folder
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 4,363 s
   * - ``make signoff`` with ``--release`` from a clean clone of 5364d69
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 3,609 s
   * - ``make signoff-eco`` with ``--release`` from a clean clone of 5364d69
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 4,383 s
   * - ``make check-release-2.0`` in the ECO clone
     - the seven 2.0 netlists and DEFs equal release 2.0's, exit 0
   * - ``.ci/run`` in a clean clone of 13077c9 with an empty home folder
     - 11 passed, 0 failed, 720 s in its steps

The derivative's runs are recorded in ``runs/lanes4-01.rst``, the release
runs in ``runs/signoff-06.rst`` and the DRC draws in ``runs/drc-03.rst``.

What stays open
---------------

* DRC windows that no draw has checked: 80 of the frozen GDS, 93 of the ECO's
  and 146 of the derivative's (``runs/drc-03.rst``).
* The timing models' listed differences, larger on the derivative (3.1 ps at
  the clock driver, 3.8 ps at the low ``tile_addr`` pins), and the TT models
  and shift mode, which were not compared.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates.
* Four mutants survive in the derivative and six in the frozen draw, with
  written reasons.
* The derivative's hold at FF has 2.4 ps of margin, and its limits have no
  die goal yet.

Building each database
----------------------

From a clean clone of 5364d69 with an empty build folder:

.. list-table::
   :header-rows: 1

   * - database
     - command
     - result
   * - 2.0 frozen
     - ``make signoff``
     - ``build/flow``, views in ``build/views``
   * - 2.0 ECO
     - ``make signoff-eco``
     - ``build/eco/flow``, views in ``build/views-eco``
   * - four-lane derivative
     - ``make signoff-lanes4``
     - ``build/lanes4/flow``, views in ``build/lanes4/views``

``make check-release-2.0`` then compares the 2.0 netlists and DEFs with
release 2.0's. Release 1.0.1 builds at ad083ad as described below.


Release 2.0
===========

Release 2.0 is commit 6f4992c. It holds the same two databases as release
1.0.1, the frozen design and the error weights ECO, both rebuilt. The RTL
stays as frozen at ce10e80, and the testbench, its cases and the ECO's
testbench patch are unchanged. Synthesis now infers a clock gate for every
set of 8 to 32 registers that share a load enable, in place of their feedback
muxes, which takes the standard-cell power on the workload from 58.1 to
44.0 mW and shrinks the die by 4.3%.

The abstract changed, so release 2.0 is not a drop-in replacement for release
1.0.1 in a chip layout. The die is 233.280 x 157.140 um with its corner at the
origin, against 238.468 x 160.600 um, and the pins on the west and east edges
stand closer together. The ports, their timing budgets and the function are
unchanged (*Nautical-CC integration notes*).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - clock gating
     - 565 inferred ``ICGx1_ASAP7_75t_L`` gates below the 41 RTL gates,
       12,744 of 20,408 flops behind them. Their enables are timed in
       synthesis against the tree behind each gate, fitted to the release 1.0
       tree (``runs/gating-01.rst``).
   * - scan
     - The scan swap ties every gate's test pin to ``scan_en``, and the
       floorplan check holds it. The shift test runs every chain with the
       resets held and released.
   * - reset check
     - The four-state reset check also runs on the synthesized netlist, and
       for the ECO on the joined netlist.
   * - floorplan
     - The outline is derived from the synthesized netlist at 54% and 1.5:1,
       with the die's corner at the origin.
   * - ECO
     - Rebuilt on the new frozen database. Its clocks come from ungated nets,
       and the connection generator refuses a clock behind an inferred gate.
       Its bound is 5,124 cells, under 5% of the new frozen count. The joined
       netlist is proved through a copy with the gates turned back into
       muxes.
   * - power goal
     - Standard-cell power at most 48.0 mW in each database: 44.0 mW frozen
       and 43.0 mW ECO (``runs/power-01.rst``).
   * - views
     - The abstracts and models of both databases in ``views/`` are new, and
       the model comparison was run again (*Nautical-CC hand-off*).

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - frozen
     - ECO
   * - ``signoff run ... --record`` on the databases of 38d9144
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``make signoff`` and ``make signoff-eco`` with ``--release``, each
       from a clean clone of 6f4992c with an empty build folder
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 47 minutes
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 53 minutes
   * - ``.ci/run`` in a clean clone of 6f4992c with an empty home folder
     - 6 passed, 0 failed, 445 s in its steps
     -

The runs are recorded in ``runs/signoff-05.rst``, the gating decisions in
``runs/gating-01.rst``, the power comparison in ``runs/power-01.rst`` and
the DRC draws in ``runs/drc-02.rst``.

What stays open
---------------

* 89 windows of the frozen GDS and 132 of the ECO's have not been checked by
  the DRC deck (``runs/drc-02.rst``).
* The timing models' two listed differences, and the TT models and shift
  mode, which were not compared.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates.
* Six mutants survive in each design with written reasons
  (``runs/mutants-02.rst``).
* The gates were not chosen from the workload's activity, and 222 enable bits
  keep their muxes.

Building release 1.0.1
----------------------

Release 1.0.1 stays buildable at its commit. Check out ad083ad in a clean
clone with an empty build folder and run ``make signoff`` and ``make
signoff-eco`` there, as ``runs/signoff-04.rst`` records. Its synthesis has no
inferred gates, its floorplan uses the outline fixed at RTL freeze, and its
views are those in ``views/`` at that commit.


Release 1.0.1
=============

Release 1.0.1 is commit ad083ad. It holds the same two databases as release
1.0: neither layout changed, and every recorded figure is as before. The
changes are in the hand-off views, the own checks and the records.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - LEF abstract
     - The outline is the die (238.468 x 160.600 um), with ``ORIGIN -0.052
       -0.160`` and ``FOREIGN nautical_cc 0.052 0.160``, so that an instance
       abuts by its outline and every signal pin lies on an edge
       (*Nautical-CC hand-off*, section Origin). The view check holds the
       outline to the DEF's die area and every signal pin to the outline.
   * - committed views
     - The abstract and the SS, TT and FF models of both databases are in
       ``views/frozen`` and ``views/eco``, and both sign-off configurations
       compare them with the views built from the database (``rebuilt``).
   * - timing models
     - ``make compare-models`` and ``make compare-models-eco`` compare every
       port group's setup, hold and clock-to-output with the routed block at
       SS and FF. Three differences beyond 1 ps remain, listed with their
       causes (*Nautical-CC hand-off*, section Timing models against the
       block).
   * - ECO equivalence
     - The routed ECO netlist is proved equal to the joined netlist, which
       is proved equal to the patched RTL, so ``make signoff-eco`` exits 0.
   * - ECO testbench
     - The weights reset run places one ``cfg_rst_n`` cut that drops a
       ``WEIGHTS`` write and one that lets it land, and checks each
       read-back exactly.
   * - DRC draws
     - 24 draws of the deck on the frozen GDS checked 362 of the 408 windows, and
       18 on the ECO's 347, all clean (``runs/drc-01.rst``).
   * - routed picture
     - The register files are named upright.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - frozen
     - ECO
   * - ``make signoff`` and ``make signoff-eco`` with ``--release``, from
       clean clones of ad083ad
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 55 minutes
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 65 minutes
   * - ``.ci/run`` in a clean clone with an empty home folder
     - 6 passed, 0 failed, 486 s
     -

The runs are recorded in ``runs/signoff-04.rst``, the DRC draws in
``runs/drc-01.rst``, the views in ``runs/views-02.rst``, the model
comparison in ``runs/models-01.rst`` and the ECO proof in
``runs/eco-02.rst``.

What stays open
---------------

* 46 windows of the frozen GDS and 61 of the ECO's have not been checked
  by the DRC deck (``runs/drc-01.rst``).
* The timing models' three listed differences, and the TT models and shift
  mode, which were not compared.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates.
* Six mutants survive in each design with written reasons
  (``runs/mutants-02.rst``).


Release 1.0
===========

Release 1.0 is commit d6b292b. It hands chip integration two databases
of the Nautical-CC block, a 4:1 multisample color compressor, flat in ASAP7
at 1.1 GHz with 15 register-file macros at ``LANES`` = 3:

* the frozen design, from the RTL frozen at ce10e80, and
* the error weights ECO, which adds the ``WEIGHTS`` register at address 5
  and weighs each lane's channel errors (*Nautical-CC error weights ECO*). It
  is made by a scripted stage on the frozen routed database, with the
  outline, the pins and the macro places unchanged.

Both pass the whole sign-off with the release bars. You rebuild them from a
clean checkout with ``make signoff`` and ``make signoff-eco``, and their
hand-off views with ``make views`` and ``make views-eco``.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL and testbench, frozen
     - ``rtl/``, ``tb/``
   * - RTL and testbench of the ECO
     - ``eco/rtl.patch`` and ``eco/tb.patch``, applied by ``make eco-rtl``
   * - constraints, one file a mode
     - ``constraints/``
   * - flow scripts, frozen and ECO
     - ``flow/``, driven by the Makefile
   * - sign-off configurations
     - ``signoff/nautical_cc.toml``, ``signoff/nautical_cc_eco.toml``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC)
     - built into ``build/views`` and ``build/views-eco``
   * - insertion delay per macro and the ECO's cell changes
     - *Nautical-CC hand-off*
   * - run records
     - ``runs/``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - frozen
     - ECO
   * - ``signoff run ... --release``, at d6b292b's design
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``make signoff`` and ``make signoff-eco`` from clean clones with
       ``--record``
     - SIGNOFF PASS, own checks pass, 52 minutes
     - SIGNOFF PASS, five of six own checks pass, exit 2 on the sixth (see
       below), 60 minutes

The figures of both databases are in ``runs/signoff.csv`` and the targets
against them in the README. ``runs/signoff-03.rst`` holds the runs.

Known limits
------------

* The project's own equivalence check of the routed ECO netlist with the
  patched RTL is undecided (639 registers without a partner),
  so ``make signoff-eco`` exits 2. It is listed in ``signoff/pending`` as
  ``eco-equivalence``. The sign-off command's ``equiv`` and ``rtl`` checks of
  the same netlist pass, and the joined netlist before layout is proved equal
  to the patched RTL by ``make equiv-eco-logic``. Release 1.0.1 settles it.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates, and they are black boxes in the GDS.
* The DRC deck checks 82 of 408 windows a run; 256 windows of the frozen GDS
  and 82 of the ECO's have been checked.
* Six mutants survive in each design with written reasons
  (``runs/mutants-02.rst``); no simulation checks that a gated clock stops.
* The timing models leave out path exceptions with ``-to`` or ``-through``,
  and the abstract's outline starts at the DEF origin, 52 nm and 160 nm
  outside the die corner (*Nautical-CC hand-off*, section Open points).
  Both are settled in release 1.0.1.
