route-01: first routed GDS
==========================

The clock tree, repair, routing, fill and GDS stages ran end to end on the
LANES = 3 placement, on 8 threads. The whole flow from synthesis to GDS took
5 minutes (tree 38 s, repair 53 s, global route 35 s, detailed route 27 s,
final views 10 s, GDS merge 114 s).

Register file clock pins
------------------------

On the first tree the register file pins came out 150 ps behind the register
tree's leaves at the slow corner, with a 313 ps edge::

     1   25.54  313.20  149.84 1228.51 ^ g_lmem[0].u_lmem.u_wclk_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
                234.97    3.07 1231.58 ^ g_lmem[0].u_lmem.g_macro.u_macro/wclk (fakeregfile_64x64)

Each register file pin loads 25 fF, and synthesis gave every gate the
``ICGx1`` size. The flow's timing setup bars ``ICG*`` cells, so repair could not
size them up. The fix sizes each gate that drives only register file pins to
``ICGx4`` before the tree is built.

Taking those gates off ``clk`` during the build and hanging each on the input of
the nearest leaf buffer was tried first. The nearest leaf buffers of the ungated
tree lay up to 69 um away, so the pins still lagged the register mean by 13 to
35 ps, and a version that did not stop at the unit gates put a register file
behind another unit's gate. With the larger gates left on ``clk``, the tree
builder balanced the register file pins as gated branches, and that is what
the flow keeps.

========================================= ============= ============
figure (slow corner, placement wires)     ICGx1 gates   ICGx4 gates
========================================= ============= ============
register file pin latest arrival (ps)     about 380     240
skew over every clock pin (ps)            over 130      24
insertion, latest late edge (ps)          about 385     262
========================================= ============= ============

Result
------

Extracted timing met setup and hold in every scene (setup WNS 10 ps at the slow
corner, hold WNS 2 ps at the fast corner), and global routing had no overflow.
The clock report on the extracted design gave 235 ps insertion and 34 ps skew
at the slow corner, and the register file pins led the register mean by -2 to
23 ps.

The detailed router left 599 violations, all on M4, M5 and V4 at the pin edges
of ``u_raw1`` and ``u_raw3`` (x = 20.40 to 20.51 um)::

  Violations left: 316 Metal Spacing on M4, 156 Short on M4, 104 Lef58EolKeepOut on M4, ...
    17 at ( 20.40 132.83 ) - ( 20.51 134.01 ): pins or wires hemmed in by obstructions or supply wires

The shorts are signal wires that run past the pin end into the register file's
M4 supply rails, which start 48 nm inside a ``fakeregfile_128x64`` (96 nm in the
64x64 one). These two macros are the only R0 and MX 128x64 copies, and at
x = 20.412 um their pin edge lies 4 nm outside an M5 track, so the router's
landing track falls inside the pin and the next one next to the rails. A second
route from the routed wires left the same 599. A 76 nm M4 obstruction along the
pin edge of both macros made it worse (1,513). See route-02 for the placement
change that clears it.

Not run: sign-off (the block owner's runs), equivalence of ``6_final.v``, and
the KLayout decks.
