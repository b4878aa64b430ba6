route-02: register file pin access and hold after routing
=========================================================

Pin access
----------

With ``u_raw1`` and ``u_raw3`` moved 16 nm east on route-01's global routes, so
that their pin edge lies 12 nm east of an M5 track, the detailed router left no
violation. The floorplan was then changed in a scratch copy of the checkout
(not committed) to put the pin edge of every R0 and MX register file 12 nm east
of an M5 track, and the whole flow ran in a scratch build. The first route left
between 3 and 12 markers at ``u_raw3``, and routing again from the routed wires
cleared them, so the route stage now routes up to three times while the count
falls.

Hold after routing
------------------

The scratch build met hold on the global routes (10 ps margin) but extraction
gave -2.8 ps at one end in shift mode at the fast corner::

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint: u_refine2.u_solver.product_bx[16]$_DFF_P_
     8.29   16.77    4.29  132.15 v scan_in[0] (in)
     0.62   10.79   34.22  166.36 v hold11679/Y (HB3xp67_ASAP7_75t_L)
                          -2.84   slack (VIOLATED)

Two causes were found. The SDC picks the register nearest the mean clock
arrival as the reference of the port budgets while it is read, and each stage
read it before any wires were known, which moved the reference by 3 ps between
stages. Each stage now reads the constraints again once the wires are estimated
or extracted. The rest is the long scan input wire, which the global routes'
estimate read slower than extraction. The route stage now extracts, and where
hold fails in any scene it repairs hold inside an incremental route and routes
again. In the scratch build that added 698 hold buffers (5 ps margin), and the
route closed with no violation.

============================= ============ ============ =============
figure                        route-01     scratch,     scratch, hold
                                           floorplan    repaired
                                           moved        after route
============================= ============ ============ =============
router violations             599          0            0
setup WNS, slow (ps)          10.1         16.3         16.3
hold WNS, fast (ps)           2.2          -2.8         8.2
cells (no taps, fill, macros)                126,670
cell area (um2)                            17,111
============================= ============ ============ =============

The floorplan now makes that placement change (31f9a4d), and route-03 routed
the committed flow with no violation.

Not run: sign-off, the equivalence check of the final netlist and the KLayout
decks on the scratch build.
