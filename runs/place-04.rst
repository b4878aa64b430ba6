place-04: LANES = 3 and repair before detailed placement
========================================================

This run placed the design at ``LANES`` = 3 (15 macros), the value that
``runs/lanes.rst`` picked, with the RTL of commit 5fbe03b, which carries the
three timing fixes that place-03's paths called for (seeding choice, status
pulses, lane divider).

What was seen
-------------

The floorplan stopped at once, because the odd trial macro of three lanes has no
partner in its pair slot::

  Floorplan: 15 macros, 3 lanes, 2 L memories
  Error: 1_1_floorplan.tcl, 208 key "" not known in dictionary

With the lone macro placed on the west side of its slot, placement ran, but the
functional paths still missed by 88 ps, all but one in pass 2::

  1     -88    14      73     803      52      51  u_refine2.u_solver.keep_q[2]$_DFF_P_/QN -> u_refine2.bank_ep[0]$_DFFE_PP_/D
                                             slowest cells: NOR5xp2_L 313, AND3x1_SL 95, INVx2_L 45, OAI322xp33_L 43, BUFx3_L 39

Cause
-----

The flow placed the netlist as synthesis sized it and never repaired it. A
minimum NOR5 decides whether a partition keeps its endpoints and drives the
load enables of 256 bank bits, so its own delay is 313 ps. Sizing and buffering
remove that, and nothing in the RTL needs to change for it.

Fix
---

Detailed placement now runs ``repair_design`` and ``repair_timing -setup``
with the functional constraints and placement parasitics before it legalizes.
The repair resized 16,350 cells (11,571 of them to another threshold flavor),
inserted 266 buffers and removed 955.

===============================  ============  ============
figure                           before        after
===============================  ============  ============
setup WNS, functional (ps)       -88           +41
setup TNS, functional (ps)       -3428         0
failing endpoints, functional    49            0
setup, shift                     met           met
hold WNS (ps), ideal clocks      -10           -10
utilization after placement      54.1%         55.5%
SLVT share of standard cells     --            25.5%
===============================  ============  ============

The worst functional paths are now inside the lanes (a color's error square,
+41 ps) and pass 2's index and solver stages (+46 ps). ``make ci-flow``,
``make check-floorplan``, ``make equiv-place`` (equivalent, 47 s) and ``make
early`` (SIGNOFF PARTIAL, every judged item passed) passed on this placement.

Not checked: the clock tree, hold with real clocks, the fast corner and any
routing. Hold at -10 ps is the hold uncertainty with ideal clocks.
