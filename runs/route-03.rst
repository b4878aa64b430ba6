route-03: committed flow to GDS
===============================

``make gds`` and ``make clock-report`` ran on 8 threads from the LANES = 3
synthesis with the committed floorplan. The stages took 31 s (tree), 57 s
(repair), 36 s (global route), 37 s (detailed route), 18 s (final views) and
98 s (GDS merge).

================================= ================ ================
figure                            slow corner      fast corner
================================= ================ ================
setup WNS, functional (ps)        17.5             188.6
setup WNS, shift (ps)             362.6            613.9
hold WNS, functional (ps)         18.7             4.1
hold WNS, shift (ps)              18.7             4.1
clk insertion, latest edge (ps)   237.3            154.5
clk skew over all pins (ps)       31.5             21.0
register file lead on mean (ps)   11.2 to 22.2     6.4 to 13.5
cfg_clk insertion, skew (ps)      56.5, 0.7        37.0, 0.8
================================= ================ ================

The timing is from the extracted SPEF, with the register files' typical view
and its 10% derate, so figures that rest on them are estimates. Global routing
had no overflow, the antenna check found nothing (the technology LEF has no
antenna rules), and the extracted route met hold, so no repair followed it. The
design has 125,426 cells (16,987 um2) without taps, fill and register files, of
which 24.1% are SLVT.

The router left 603 violations, all at the pin edges of ``u_raw1`` and
``u_raw3``, as in route-01. They stay until the floorplan change of route-02 is
made.

Not run: sign-off, the equivalence check of ``6_final.v`` and the KLayout decks.
