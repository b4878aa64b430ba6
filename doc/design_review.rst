==========================
Nautical-CC design review
==========================

The plan was reviewed before any design work. The review took only the
statement of work and the plan, worked concrete cases through them step by
step and recomputed the budgets, and it reports only faults that come with a
failing case. Rows 1 to 14 are its findings. Rows 15 to 19 came from a second
reading of the plan against the statement of work and are settled in
*Nautical-CC plan* and *Nautical-CC interface*. Rows 20 to 24 came from
working the cases of the late change through *Nautical-CC error weights ECO*
before it was built, and each is settled by a change of wording in that
document.

Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that must show the fix. The tests are runs of the
top-level testbench, checked against the reference model, and the other
checks are runs of the flow and of sign-off. Their results are recorded in
the run records as they are run. The table is kept as the project goes on,
and later work that changes the architecture is reviewed the same way and
added here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - Clustering started on ingest's done pulse reads pixel 0 at cycle 18,
       so the last beat leaves at about 140 cycles against the bound of 136.
       Reading a fixed two cycles behind ingest instead reads pixels not yet
       written when ``tile_valid`` pauses in mid-tile.
     - serious
     - A tile is launched once its pixel 0 is written and a credit is free.
       Clustering reads pixel ``p`` only after it is written, and a valid bit
       follows each pixel through clustering and seeding.
     - Gap run with ``tile_valid`` gaps after pixels 0, 7 and 14. Latency of
       the workload run (``+test=workload``) at most 136.
   * - 2
     - Clock gates enabled only while a unit holds a tile leave the
       synchronous resets without a clock. After a reset with no traffic,
       ``line_valid`` and the beat counters stay unknown, or random in
       silicon.
     - serious
     - Every clock gate's enable also holds while its reset is asserted.
     - Four-state reset simulation, in which no control output may be
       unknown. Reset run with no traffic.
   * - 3
     - A flat tile gives ``e0 = e1``, so index assignment and the
       least-squares solve divide 0 by 0. A lane meets the same case when two
       endpoints quantize to one value (99 and 100 at 7 bits).
     - serious
     - A zero-length segment gives index 0, and a zero determinant keeps the
       incoming endpoints, in the specification and the model alike.
     - Degenerate-tile run: a flat tile, a tile with one flat quadrant and a
       1-LSB ramp.
   * - 4
     - ``rst_n`` asserts while an acknowledge is crossing to cfg_clk.
       ``cfg_ack`` rises while the clk domain is in reset, for a write that
       the reset has cleared.
     - serious
     - ``rst_n`` has its own synchronizer on cfg_clk, which holds
       ``cfg_ack`` low and clears the request level, so the clk side leaves
       its reset with no request. An access whose ``cfg_ack`` was high at
       the port is complete. Any other completes once after the reset.
     - Runs with ``rst_n`` alone during a write and during a read, with
       ``rst_n`` just before the acknowledge of a read or a write and
       ``cfg_req`` held one to four edges after it, and with ``cfg_rst_n``
       alone during a write and during a read, each followed by an access in
       the first cycle after release.
   * - 5
     - ``rst_n`` asserts after pixel 5. The source, which is not reset, sends
       pixels 6 to 15, the block frames them as a new tile, and every later
       line is offset.
     - serious
     - Input ``tile_last``. A tile whose ``tile_last`` does not come with its
       16th beat alone is dropped and counted, and framing restarts after it.
     - Run with ``rst_n`` alone in mid-tile and the source finishing its
       tile. Framing run with a short and a long tile.
   * - 6
     - Quadrant tiles give the solver one partition every 4 cycles, and a
       solve takes about 6. Sums are overwritten, or the interval grows to
       24 cycles.
     - serious
     - The solver is pipelined to accept a partition every 4 cycles, with
       double-buffered sums and at most 6 cycles of latency. The estimate
       for refinement is raised to 8,500 cells a pass.
     - Sustained all-quadrant run: interval 16.0 and latency at most 136.
       Sign-off timing of the solver at the slow corner.
   * - 7
     - ``line_ready`` taken straight into a register cannot implement
       valid/ready. Under a stall each beat is sent twice or lost.
     - serious
     - ``line_ready`` drives the load enable of the output registers, with
       the next beat held in a second register. About 350 ps remain after
       its 500 ps input delay.
     - Stall run with random stalls on both ports and ``line_ready`` stalls
       on every beat position. The ``line_ready`` budget in sign-off timing.
   * - 8
     - Every pin of a ``fakeregfile`` is on its west edge. Turned to face the
       band, a row of eight macros is 267 um long in a core of 182 um. Left
       unturned in a plain row, the pins face the next macro.
     - serious
     - Unrotated macros in pairs that share one pin channel of about 10 um:
       north MY and R0, south R180 and MX, read data toward the band.
     - Floorplan check in CI: orientations, pin channels, macros inside the
       rows. Global routing of the full flow with no overflow in the
       channels.
   * - 9
     - Sign-off adds the stated macro power to the Liberty's 1.345 pJ on
       every clock edge. That is about 130 mW of macro power, not 34 mW, and
       one via level over a macro already takes about a third of the 3% drop.
     - serious
     - Each macro clock pin is gated by its enable. The grid is sized for
       about 85 mW of macros (an estimate), with at least three M5 straps a
       net over each macro.
     - Sign-off power and IR on the routed design.
   * - 10
     - Hold padding at the 1,256 macro inputs (50 ps hold plus 10 ps of
       uncertainty at the fast corner) is in neither the size estimate nor
       the floorplan, and the pin channels were closed to the placer.
     - minor
     - About 2,000 delay cells are counted, with the HB delay cells freed.
       Soft blockages in the channels let repair place them there. Macro
       clocks may lead by up to 30 ps.
     - Sign-off hold at the fast corner. The cell count of each run in the
       run table.
   * - 11
     - The lanes need about 18 small multipliers each, about 7,500 cells
       rather than 5,000. ``LANES`` = 4 then comes to about 62,500 cells and
       the sizing rule may choose 3 (15 macros), while 5 gives 18 macros.
     - minor
     - Estimates corrected. ``LANES`` is set at the first synthesis to the
       value nearest 50,000 cells, and the floorplan places the macros by
       query for any ``LANES``.
     - Synthesis cell counts at ``LANES`` 3, 4 and 5.
   * - 12
     - The late change reads its error weights live, so a write during the
       channel combine weights R with the old value and G, B and A with the
       new one.
     - minor
     - The weights are copied once per tile when the combine starts.
     - Late-change run with a weight write during traffic: no tile mixes
       weights.
   * - 13
     - The late change was costed at 300 cells a lane. It is about 430, and
       with the weight copy about 1,900 cells against a limit near 2,500.
     - minor
     - Estimate corrected. Unchanged cells are locked during the change's
       legalization, and the count is taken against the routed frozen
       design.
     - Late-change run, reporting the cells added, removed and moved.
   * - 14
     - A frozen testbench that checks address 5 as unmapped fails once the
       late change fills it.
     - minor
     - Address 5 is reserved in the frozen interface, and the frozen
       testbench does not access it.
     - The frozen testbench passes unchanged in the late-change run.
   * - 15
     - A malformed tile is already in clustering when framing drops it. Its
       raw slot, credit and tag stay taken, and seeding finishes a tile that
       has no line.
     - serious
     - The tile is cancelled in clustering and seeding, its raw slot, credit
       and tag are returned, and its address is never pushed.
     - Framing run. Run with ``rst_n`` alone in mid-tile.
   * - 16
     - An asynchronous reset assertion changes ready, valid and acknowledge
       inside the setup windows of neighbours that are not in reset.
     - serious
     - Reset assertion is synchronized as well as release, in each domain,
       and both the port gating and the logic resets come from the
       synchronizer's output. The minimum reset width is 4 ``cfg_clk``
       cycles.
     - The reset runs. Sign-off timing of the reset synchronizers' outputs.
   * - 17
     - With ``tile_valid`` registered first, ``tile_ready`` learns of a
       tile's last beat a cycle late and cannot stop at the tile boundary
       when no raw slot is free.
     - serious
     - ``tile_valid`` and ``tile_last`` also feed the beat counter and the
       next-state logic of ``tile_ready`` directly.
     - Credit exhaustion run with gaps before pixel 15. The tile port budget
       in sign-off timing.
   * - 18
     - No result is defined for a tile launched while no lane is enabled.
     - minor
     - ``CONTROL`` resets to all implemented lanes, and a mask with no
       implemented lane set acts as lane 0 alone.
     - Register run with ``CONTROL`` = 0.
   * - 19
     - A reset of clk in mid-line leaves the slice with a partial line and a
       beat count that no longer matches the block's.
     - serious
     - No change in the block. The interface and the integration notes
       require the slice's line port to be reset with the block, discarding
       the partial line and clearing its beat count, and the block restarts
       with beat 0 of a new line.
     - Run with ``rst_n`` alone in mid-line, which checks that the next line
       starts at beat 0.
   * - 20
     - Every input goes straight into a register, and the register port's
       cfg_clk side registers the inputs. ``cfg_wdata[15:10]``, unread in the
       frozen design, are read by ``WEIGHTS``, so the ECO adds six cfg_clk
       flops. The specification put every new flop on the clk chains and
       kept chain 8 unchanged. A cfg_clk flop on a clk chain mixes the two
       asynchronous clocks in one chain, and one left off the chains breaks
       full scan.
     - minor
     - Specification reworded (section Implementation). The six cfg_clk
       flops go on chain 8 and the clk flops on chains 0 to 7, and the shift
       test takes the new lengths of all nine chains.
     - ECO sign-off run: the scan shift simulation through every chain of
       the ECO netlist.
   * - 21
     - The specification allowed 6,302 changed cells, 5% of 126,047, a
       routed count from an earlier build. The routed frozen database now holds
       125,616 standard cells without taps, fill and register files (5% is
       6,280), and the ECO's sign-off configuration takes 5% of the 114,875
       synthesized cells, that is 5,743. An ECO of 6,000 changed cells meets
       the specification and fails sign-off. The estimate of about 1,900 also
       counted only new cells, while the replaced combine adders, totals and
       compare, and any hold delay cells, count as well.
     - minor
     - Specification reworded (section Implementation). The bound is 5,743,
       from the smaller frozen count, so it holds against either count, and
       the estimate of about 2,300 cells counts the added and the removed
       cells. It stays well inside the bound.
     - ECO sign-off run: the goal on cells added, removed and moved.
   * - 22
     - A lane that reads ``WEIGHTS`` live (the fault of row 12) mixes
       weights only when the write's clk-side access falls in the three
       cycles between a tile's R and A adds, 3 of the 16 cycles of the tile
       interval, and the line changes only on the 45 of 160 tiles that a
       channel-by-channel copy affects at ``LANES`` = 3. The single write of
       the weights in traffic run finds the fault about once in 19 runs
       (3/16 x 45/160). A copy loaded one edge late, so that R takes the
       previous tile's weights, is found in about 28% of runs.
     - minor
     - Specification reworded (section Verification). The run writes
       ``WEIGHTS`` at least 128 times, alternating between ``mixed`` and
       ``alpha``, with each request one ``cfg_clk`` cycle later in the tile
       interval than the one before. About 24 accesses then fall in those
       three cycles, and a live read is missed with a chance of about 0.04%
       (0.72^24).
     - weights in traffic
   * - 23
     - The specification gives the outcome of ``cfg_rst_n`` during a write
       to ``WEIGHTS`` (the old or the written value), but no run asserts it
       during such a write, and the frozen testbench never accesses address
       5. If the six new cfg_clk flops of row 20 clear on ``cfg_rst_n``
       while the clk side performs the crossing write, 0x073C written over
       0x1111 leaves 0x033C, which is neither value, and every listed run
       still passes.
     - minor
     - Specification reworded (section Verification). The weights reset run
       asserts ``cfg_rst_n`` alone at several points of a ``WEIGHTS``
       write's crossing, reads back the old or the written value, and makes
       an access in the first cycle after each release.
     - weights reset
   * - 24
     - The specification told the designs apart by a read of address 5
       "after reset". A driver writes ``WEIGHTS`` = 0 so that the lowest
       enabled lane takes every tile, the register port alone is reset by
       ``cfg_rst_n``, which keeps ``WEIGHTS``, and the driver's read of 0
       takes the ECO design for the frozen one.
     - minor
     - Specification reworded (section Register). The read identifies the
       design only after ``rst_n``. At other times a nonzero value is written
       to address 5 and read back, and the frozen design returns 0.
     - weights register


Release 2.0
===========

The clock gating of release 2.0 was reviewed the same way, in one reading of
the statement of work, the plan's section Clocking and the released design's
files, hunting faults in operation, at resets and mode changes, and against
the budgets. Rows R1 to R5 are its findings. The reading could not tell
whether the register policy lets synthesis infer gates, whether 48.0 mW is
reachable, or how insertion, skew, hold, drop and routing come out with two
gate levels. The first synthesis and the first placement answered those (run
records *gating-01* and *power-01*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The ECO's connection list took its clocks from enable flops
       (``u_regs.rdata_hold[0]``, ``u_cfg_port.req_wdata[0]`` and each lane's
       ``total[0]``). Once those flops are gated, the lane's weight copy runs
       on a gate that opens only during the combine, never in the copy's
       cycle, and ``WEIGHTS`` on a gate that a reset without a register
       access never opens, so it never resets.
     - serious
     - The ECO's clocks come from ungated nets: ``clk`` and ``cfg_clk`` from
       flops behind no gate, each lane clock from a flop directly behind the
       lane's RTL gate. The connection generator and its check trace every
       clock to its port and refuse one behind an inferred gate.
     - Both exited 1 on the 1.0.1 choices, naming the gate of each of the
       five clock ports (*Error weights ECO*, section Clocks). ECO bench and
       the ECO equivalence proofs on the new frozen database (signoff-05).
   * - R2
     - The shift simulation held both resets low. Every gate whose enable
       includes a reset is then open whatever its test pin does, so flops
       behind gates whose test pin was left low still shift, and a tester
       that shifts with the resets released sees them stuck.
     - serious
     - The flow ties every inferred gate's test pin to ``scan_en``. The shift
       simulation runs through every chain with the resets held and again
       with them released.
     - The floorplan check holds every gate's test pin on ``scan_en`` in CI,
       and failed on one gate moved to a low tie. The released shift failed
       on chain 6 with one gate's test pin tied low and passed on the routed
       netlists (*gating-01*, signoff-05).
   * - R3
     - Synthesis holds the clock at zero latency, so it times an inferred
       gate's enable as if the gate's clock arrived with its flops'. The
       delay of the tree behind the gate (30 to 60 ps at SS) shows only after
       the tree is built, against a release 1.0 margin of +26.6 ps.
     - serious
     - Synthesis times every enable against its estimate of the tree behind
       the gate, fitted to the release 1.0 tree (55 ps behind 10 flops). A
       clock gating check margin in the synthesis constraints changed
       nothing and was dropped. The sign-off SDC times the gates on the
       propagated tree.
     - Synthesis left no enable late. At the built tree the worst inferred
       enable had +48.8 ps against +16.1 ps for the design, and none was
       among the worst paths (*gating-01*). Setup at SS on the routed
       database (signoff-05).
   * - R4
     - The four-state reset check ran on the RTL, which has no inferred
       gates, so it could not show that every reset still sees a clock.
     - minor
     - The check also runs on the synthesized netlist with the kit's cell
       models and the gate model.
     - Four-state reset check on the netlist: no control output unknown
       after reset. It failed on a copy with one reset synchronizer driven
       unknown.
   * - R5
     - Removing about 750 um2 of cells leaves the 1.0 outline near 52%, so
       the die shrinks, the east edge moves and the pin pitch falls. A chip
       that integrated 1.0.1 cannot take the new block in place.
     - minor
     - The release is numbered 2.0, and the integration notes, the hand-off
       guide and the release notes say that the abstract changed.
     - Floorplan check of the outline and the view check of the abstract on
       the new die (233.280 x 157.140 um from the origin).


Release 2.1
===========

The four-lane derivative of release 2.1 was reviewed the same way, in one
reading of the statement of work, the plan's section *Four-lane derivative*,
the derivative's limits and the released design's files, hunting faults in
operation, at resets and mode changes, and against the budgets. Rows D1 to D5
are its findings. The derivative's build and sign-off are in the run record
*lanes4-01*, and the release runs of all three databases in *signoff-06*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - The repository holds one design. A three-lane and a four-lane block
       side by side, both named ``nautical_cc``, read as a two-point lane
       sweep, and at four lanes there is no frozen database with the weights
       as an ECO, which is what acceptance names.
     - serious (presentation)
     - The four-lane block is a second product of the same RTL, with its own
       hand-off under the cell name ``nautical_cc_lanes4``. Release 2.0's
       frozen and ECO databases stay the acceptance deliverables, unchanged,
       and the documents present the derivative as a product.
     - ``make check-release-2.0`` holds the 2.0 synthesized, joined and
       routed netlists and the routed DEFs to their release 2.0 checksums,
       and failed on a DEF with one more edit. Both 2.0 configurations pass
       ``--release`` from clean clones of the 2.1 commit (*signoff-06*).
   * - D2
     - The locked testbench instantiates ``nautical_cc``, so the
       derivative's LEF, Liberty and GDS would come out as ``nautical_cc``
       too, with another outline than 2.0's. A chip library that holds both
       keeps one definition.
     - minor
     - The hand-off views carry the cell name ``nautical_cc_lanes4``. The
       integration notes and the hand-off guide say that it is not a
       drop-in for 2.0.
     - ``make lanes4-check-views`` holds the cell name in the LEF, the three
       models, the netlist and the GDS, the outline at the origin and the
       edge pins. It failed on a LEF and on a GDS with the old name. The
       ``rebuilt`` check holds the committed views in ``views/lanes4``.
   * - D3
     - The clock estimate started from the frozen 275.0 ps with 10% more
       pins. The baseline that already holds the weights is the 2.0 ECO
       (280.2 ps, 32.9 ps), and the derivative has about 16% more clk pins.
     - minor
     - Estimate redone: about 300 ps of insertion and 35 ps of skew, against
       350 ps and 80 ps.
     - The clock report on the routed, extracted derivative: 292.5 ps
       insertion and 28.3 ps skew at SS over 23,661 clk pins, the 32
       register file clock pins included (*lanes4-01*).
   * - D4
     - The derivative's limits hold neither the insertion cap, the skew
       bound, the SLVT cap nor the pin sides, and sign-off's own clock
       figures leave out the register file pins. A database with 360 ps at
       a corner macro's ``rclk`` would pass ``signoff run``.
     - serious
     - ``make signoff-lanes4`` runs the derivative's own checks after the
       command: the clock report with every register file pin, the SLVT
       share, the floorplan and scan check, the shift test with resets held
       and released, the four-state reset check on the RTL and the netlist,
       the routed netlist's equivalence, the source check and the view
       check.
     - Every own check passed on the derivative's database (*lanes4-01*,
       *signoff-06*).
   * - D5
     - Release 2.0 caps standard-cell power at 48.0 mW in each database. The
       derivative's limits left the cap out, so a derivative that lost its
       gating would still pass.
     - minor
     - A cap of 57.0 mW: 48.0 mW at 102,500 cells, scaled to the planned
       122,000.
     - Sign-off's power check and the ``cell_power_mw`` goal on the workload
       (*lanes4-01*).

Release 2.2
===========

The 1,200 MHz speed grade of release 2.2 was reviewed the same way, in one
reading of the statement of work and the whole plan, hunting faults of the
grade in operation, at resets and mode changes, and against the budgets. Rows
S1 to S4 are its findings. The grade's first placement is in the run record
*speed-01*, its layout and sign-off in *grade-01*, and the release runs of
all four databases in *signoff-07*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - The plan gave the internal port budgets (443, 303 and 353 ps) less the
       clock's arrival at the register. At about 290 ps of insertion that
       leaves 13 ps from ``line_ready`` to its registers and 3 ps from a line
       output register at the 350 ps cap, so a correct design would be judged
       failing, or its port registers pushed to the pins for nothing.
     - serious
     - The budgets count from the mean clock arrival at the registers, as
       sign-off and the released constraints count them, and only a
       register's difference from the mean counts.
     - Sign-off's port budgets in the functional mode at SS on the routed,
       extracted grade passed, with the worst path of the design from
       ``line_ready`` to ``u_outq.in_flight[1]`` at +11.7 ps. The port
       registers lie within 10.6 ps of the mean arrival (sign-off's
       ``port_skew_ns``). ``make 1200-risk-report RISK_STAGE=6_final`` times
       ``line_ready`` to the line output registers at +14.8 ps (*grade-01*).
   * - S2
     - A gate of "within about 5% of 833 ps" lets the tree be built at
       -41 ps placed. The derivative lost 18 ps from placement to the routed
       database, so such a placement routes near -59 ps, and the inferred
       gates' enable loss is not seen at placement.
     - serious
     - The tree is built only at +20 ps placed setup or better with no
       negative endpoint, with every inferred enable timed at placement
       less the 55 ps subtree estimate.
     - The grade placed at +35 ps with no negative endpoint and its worst
       inferred enable at +99.2 ps less the estimate, before the tree
       (*speed-01*). Routed setup at SS is +11.7 ps in sign-off, and the worst
       enable +21.7 ps on the routed tree (*grade-01*).
   * - S3
     - The plan put the enable loss at about 180 ps and forbade leaving a
       group on its mux, while 2.0's synthesis margin is a 55 to 143 ps
       estimate and 2.0 allowed the mux. The line output registers load on
       ``line_ready`` through ``take``, and behind a gate that path keeps
       about 218 ps, not 303 ps.
     - serious
     - One figure, 2.0's estimate of 55 ps for up to 35 registers, is the
       synthesis margin. The built tree is read gate by gate, a group may
       stay on its mux with its reason and count, and the line output
       registers stay on their load mux unless a gate beside the east pins
       meets the path.
     - Synthesis inferred 569 gates for 12,822 bits and left 222 bits in small
       sets on their muxes, none for a late enable. ``make 1200-enable-report``
       lists every gate at placement, on the built tree and on the routed
       database, and ``make 1200-gate-subtree`` each gate's lead (49.0 to
       82.6 ps). The line output registers' six gates sit beside the east
       pins and meet the path by +21.7 ps, so those registers stay behind
       them (*grade-01*).
   * - S4
     - The plan counted a decode moved to the flop that feeds it among the
       changes that keep every register. Decoding ``age == K`` one cycle
       early makes a register that holds ``age_next == K``, which the
       weights RTL does not have, so a register-matching proof fails.
     - minor
     - Such changes are held by the bench, with each reset alone in
       mid-traffic and an access in the first cycle after each reset, and
       only changes that keep every register and its next-state function
       are proved.
     - The grade's timing patch writes the output queue's in-flight count
       as gates and moves or adds no register. ``make check-1200-source``
       holds the grade's RTL to the weights RTL and that patch, and ``make
       equiv-1200-weights`` proves the grade's routed netlist equal to the
       weights RTL without the patch. The twelve bench runs, the reset
       runs among them, pass on the grade's RTL and netlists (*models-04*).


Release 2.3
===========

The tall outline of release 2.3 was reviewed the same way, in one reading of
the statement of work, the whole plan, the derivative's limits and the
released floorplan, power and pin documents. The reading recomputed the
outline, the pin spans, the columns, the band, the clock's reach and the
straps in the pair channels, and found them sound. Rows T1 and T2 are its
findings. It could not check congestion in the pair gaps and over the inner
macros, whether a core M5 strap falls on a macro pin edge in the east column,
or hold at FF and IR drop on a real placement, which the first placement and
global route answer. The first placement and global route are in the run
record *tall-01*, the layout and sign-off in *tall-02*.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - T1
     - The plan let read data leave a pair channel on M5 to M7 over the
       inner macro. M5 and M7 run north to south, along the channel, and
       never reach the band. Only M6 crosses the inner macro from east to
       west.
     - minor
     - The escape is through the gap at the pair's end on M4 or over the
       inner macro on M6, and the specification states M6's capacity over
       each macro.
     - Global route of the first placement: one track of overflow against
       the derated capacity on 10 gcell edges, on M6 over raw 3, trial 0 and
       queue 3 and at trial 0's pin edge, each with free tracks, and none in
       the pair gaps, and no router violation (*tall-01*). On the signed-off
       routed database the inner macros carry signals on up to 242 of 525 M6
       tracks and the gaps on up to 196 of 782 M4 tracks
       (``flow/report_escape.py``, *tall-02*).
   * - T2
     - The plan said every target of the statement of work holds, but the
       statement fixes a 1.5:1 outline with the tile port west, the line port
       east and the register port south. The tall outline breaks both by
       design, so a floorplan check with the statement's settings fails on
       all 427 signal pins and on the aspect.
     - minor
     - The slot's outline and edges replace the statement's for this
       database alone. Release 2.0 keeps the statement's outline and edges,
       and every other target holds.
     - The floorplan check of each database with its own aspect and pin
       edges: the tall outline passes at 1:1.5 with its pins north, south and
       west, and failed on a pin moved to the east edge and on a macro turned
       (exit 1). At the 2.3 commit the 2.0, 2.1 and 2.2 netlists and routed
       DEFs equal their release sums, and their floorplan checks pass
       unchanged (*tall-02*).

Releases 3.0 and 3.1: spare cells and the metal-only ECO
========================================================

One reading of the statement of work, the whole plan, the flow and ECO
scripts, the register RTL, the locked testbench and the sign-off notes
hunted faults of the spare cells and the metal-only change in operation, at
resets and mode changes, and against the budgets. Rows M1 and M2 are serious
and M3 to M8 minor; each is fixed in the plan's section *Releases 3.0 and
3.1*. The reading could not check whether the flow's unconstrained-endpoint
check lists a spare flop's tied D, whether the equivalence checks accept
spare registers with no RTL match, hold at FF after the rebuild, routing room
on M2 to M4 around ``u_regs``, or skew with more sinks; the first placed and
routed database with spares answers those (*spares-01*, *metal-01*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - M1
     - The locked testbench reads ``ID`` at start-up in every run and fails
       unless bits 15:8 are 0x01, and its register model returns 0x01, so
       every run of the metal ECO would fail at start-up.
     - serious
     - The metal testbench patch sets the revision of the start-up check
       and of the register model to 0x02.
     - The twelve runs on the metal RTL, the saturation part in the framing
       run among them, passed in sign-off's bench; the saturation part failed
       on the weights-only RTL (*metal-01*). Sign-off's gate-level runs of the
       metal netlist are part of its whole run (*metal-01*).
   * - M2
     - The weights ECO's route stage routes M2 to M7 and tears up every net
       at a marker, and the router moves neighbours and clock trunks, so a
       metal change made that way changes V4 and above.
     - serious
     - A separate session from the ECO's DEF holds every other net as
       special wiring, routes the changed nets alone with M4 on top, and
       splices their wiring in.
     - ``make metal-compare``: every cell, the fill, the pins, the supplies
       and every net's shapes from V4 to M9 equal the start's, and only the
       changed nets differ below (29 at release 3.0's ECO database, 210 at
       release 3.1's, *port-01*). Sign-off ``frozen`` with ``base_layers``
       and the layers V4 to M9 held (*metal-01*, *signoff-11*).
   * - M3
     - The weights ECO clears dont_touch on every cell, so the 3.0 ECO
       database holds no dont_touch spare.
     - minor
     - The metal stage sets it on every spare gate and tie cell first.
     - The stage found 0 of 1,806 spares with dont_touch and set it on the
       1,677 gates and ties (*metal-01*).
   * - M4
     - Utilization measured on the power grid's database holds no spare and
       reads 53.89%.
     - minor
     - The floorplan check gives both figures, the second with the spares'
       area from the placed database.
     - 53.89% and 54.33%, both within one point of 54% (*spares-01*).
   * - M5
     - A group is 14 cells and 1.18 um2 by the LVT Liberty, not about 15 and
       1.3.
     - minor
     - Figures restated.
     - 129 groups, 1,806 cells, 152.35 um2 on the placed database
       (*spares-01*).
   * - M6
     - Spare flop clock power was put at 0.05 mW; about 100 sinks need about
       1,600 um of leaf wire, about 0.25 mW at TT.
     - minor
     - Estimate restated; still under the 48.0 mW cap.
     - Sign-off's power goal: 44.36 mW (frozen) and 43.33 mW (ECO), 0.37 mW
       above release 2.0's (*spares-01*).
   * - M7
     - At a 16 um pitch a 12 um reach holds only in straight-line distance;
       by Manhattan distance a square's center is 16 um away, more beside a
       halo.
     - minor
     - A reach of at most 20 um by Manhattan distance from every row point.
     - Farthest row point 18.1 um; the check failed on the database with
       group 64 removed, on the group count (*spares-01*).
   * - M8
     - With the count saturated, ``rst_n`` in the middle of a tile clears it
       and the cut tile then counts as one short tile, so the field reads 1,
       not 0.
     - minor
     - The saturation run expects 0 after a reset between tiles, 1 after a
       reset mid-tile and 255 kept after ``cfg_rst_n`` alone.
     - The saturation part of the framing run on the metal RTL; on the
       netlist in sign-off's gate-level runs (*metal-01*).
