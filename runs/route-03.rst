route-03: committed flow to GDS
===============================

``make gds`` ran on 8 threads from the LANES = 3 synthesis, first at 723add8
with the old floorplan and then, from an empty flow folder, at ed947c4, whose
floorplan puts the pin edge of each R0 and MX register file 12 nm east of an M5
track (31f9a4d). During the first run another make run wrote into the same
build folder, so of that run only the figures that it printed are kept: setup
WNS 17.5 ps (slow) and hold WNS 4.1 ps (fast) on the extracted route, and 603
router violations at ``u_raw1`` and ``u_raw3``.

The rebuild took 31 s (tree), 53 s (repair), 44 s (global route), 57 s
(detailed route), 24 s (final views) and 107 s (GDS merge). The first route
left 6 violations and the second none.

================================= ================ ================
figure                            slow corner      fast corner
================================= ================ ================
setup WNS, functional (ps)        14.5             229.5
setup WNS, shift (ps)             346.9            605.8
hold WNS, functional (ps)         25.2             6.2
hold WNS, shift (ps)              25.2             6.2
clk insertion, latest edge (ps)   237.3            154.5
clk skew over all pins (ps)       31.5             21.0
register file lead on mean (ps)   11.2 to 22.2     6.4 to 13.5
cfg_clk insertion, skew (ps)      56.5, 0.7        37.0, 0.8
================================= ================ ================

The timing is from the extracted SPEF, with the register files' typical view
and its 10% derate, so figures that rest on them are estimates. Global routing
had no overflow, the router left no violation, the antenna check found nothing
(the technology LEF has no antenna rules), and the extracted route met hold, so
no repair followed it. The design has 125,794 cells (17,042 um2) without taps,
fill and register files, of which 24.1% are SLVT.

Not run: sign-off, the equivalence check of ``6_final.v`` and the KLayout decks.
