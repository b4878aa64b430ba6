metal-01: the metal-only ECO
============================

The metal-only ECO ``nautical_cc_metal`` makes the dropped-tile field of
``STATUS`` saturate at 255 and ``ID`` read revision 0x02, on the routed 3.0
ECO database, with spare gates alone (*Nautical-CC metal-only ECO*).

What was run
------------

On the working build, at commits 285397b and c9c9bf1 (the patches and the
layout stages):

- ``make metal-rtl`` and ``signoff run signoff/nautical_cc_metal.toml
  --only lock,design,bench``: lock, design (12 runs) and bench (17 of 17)
  passed. The saturation part of the framing run, built the same way on the
  weights-only RTL (``build/eco/rtl``), ended with 13 errors: the start-up
  revision check, and the dropped field reading 0, 60, 160, 7, 16 and 85
  where 255 was due. The reads at 254 and 255 and the two reset cases that
  expect 0 and 1 passed there, as they must on either RTL.
- ``make synth-metal``, ``make metal-gds`` (edit 1 s, cut-back, route 23 s,
  final 23 s, GDS merge 94 s), ``make views-metal``, ``make
  update-views-metal``, ``make compare-models-metal`` (18 of 18
  comparisons passed) and ``make own-checks-metal`` (9 of 9 passed).
- ``signoff run signoff/nautical_cc_metal.toml --only lock,frozen,design``:
  ``frozen`` passed 16 of 16 with ``ports``, ``clock_tree``, ``base_layers``,
  ``pins``, ``pin_order`` and ``outline`` kept and the layers V4 to M9 held.

The edit
--------

``flow/9_1_metal_edit.tcl`` reads the routed ECO database. It found 1,806
spare cells, 129 of them flops, and none with dont_touch (the weights ECO's
repair clears it), and set it on the 1,677 spare gates and ties. It then
takes the spares of the groups nearest the logic by query and connects them:

.. list-table:: Spares connected (group 004 unless named)
   :header-rows: 1
   :widths: 35 65

   * - spares
     - function
   * - ``nor3``, ``nor2_0`` and group 005's ``nor3``
     - count bits 2:0, 5:3 and 7:6 all one, from the bits' inverted outputs
   * - ``nand3``
     - ``metal_count_not_full``
   * - ``nand2_0``, ``inv_0``
     - carry out of bit 0 held low at 255; takes over ``_133069_/B`` and ``_116792_/A``
   * - ``inv_1``, ``oai22``
     - bit 0's next state held at one at 255 unless the reset (``net3434``) is high; takes over the flop's D
   * - ``tie``
     - ties ``eco__3182_/B``, the ID select in bit 8's read term, low
   * - group 016's ``inv_0``, ``nor2_0``
     - ID read (``metal_id_read``)
   * - group 016's ``inv_1``, ``nor2_1``
     - bit 9's read term forced low on an ID read; takes over ``eco__3185_/C``

12 gates and one tie cell of three groups; 12 new nets, 15 wired nets
extended to new pins and 7 nets cut back from the pins they lost, 29 changed
nets in all. No cell was added, removed, moved or resized.

Route
-----

``flow/metal_trim.py`` cut the 7 nets back: 55 routing elements, none from V4
up. Two nets (``_027002_``, ``_044428_``) kept only the vias on their pins and
were routed whole. ``eco__1333_`` keeps its M5 run and the M4 segment under
its V4 via, since those layers are held. ``flow/9_2_metal_route.tcl`` read
the cut DEF, held the other 131,265 nets as special wiring (2,230,058
shapes), and routed the new nets and a branch from each new pin to the
nearest M2 to M4 segment of each extended net, on M2 to M4. It left no
violation between nets, and 269 markers within extended nets, where the
holder of a net's old wiring meets the net itself. ``flow/metal_splice.py``
spliced 306 routing elements into the cut DEF, and the final stage's check of
the router's rules over 64.2 to 130.9 um by 0 to 63.0 um, around all 29
changed nets, found no violation on the spliced layout.

``make metal-compare``::

   pass  die area unchanged
   pass  567684 cells, fill included, each with the start's master and place (0 differ) []
   pass  pins unchanged
   pass  supply wiring unchanged
   pass  no net removed []
   pass  12 new nets, each one the edit made
   pass  wiring from V4 to M9 unchanged on every net (0 differ) []
   pass  only the 29 changed nets differ on M1 to V3 (0 others) []
   nets whose wiring differs, by layer: M1 29, M2 29, M3 21, M4 19, V1 29, V2 21, V3 19

The comparison failed (exit 1, ``_000033_ on M5``) on a copy of the final DEF
with one M5 segment moved by 36 nm, and the cut-back failed (exit 1) on a
list that names one pin both cut and kept.

The first whole sign-off run of the metal database passed 29 checks and
failed ``parasitics``: at every corner 4 of 131,292 nets had partial
parasitics (``_000096_``, ``eco__1297_``, ``net18333``, ``net3434``), while
``lvs`` traced every pin. Each is an extended net whose branch ended inside
an old segment, not at one of its points, and laid a second piece of metal
over the old wire (``eco__1297_``: a via at x = 110.061 um on the M2 segment
from 110.025 to 110.097 um, and an M2 piece back to 110.025 um), so the
extraction saw two pieces that only touch, or a loop. The splice now drops
every new segment and patch that lies inside the old wiring of its layer (24
pieces) and splits each old segment where a branch ends inside it (12
segments). Splitting alone had made it worse (9 nets), because the
duplicated pieces then formed loops. Neither changes a shape, and
``parasitics`` then passed 3 of 3.

A database read from a DEF takes the DEF's port order, which lists the
supplies first, and the first abstract of the metal database differed from
the ECO's in that order alone. The splice now puts the ports in the start
database's order, and the abstract is byte-identical to the ECO's.

Timing and function
-------------------

The final stage's timing on the extracted wires is the ECO's: setup WNS
1.2 ps at SS and hold WNS 2.7 ps at FF in the router's own timer. The paths
through the connected spares have at least 114 ps of setup slack at SS and
51 ps of hold slack at FF (``reports/metal_func_*_spare_paths.rpt``). The
clock report gives 279.7 ps of insertion and 36.5 ps of skew at SS, as in the
ECO database.

The routed netlist against the patched RTL directly ended undecided
(exit 2): the routed netlist's registers, which come from the frozen and ECO
syntheses, found no partners through the metal synthesis's hints. The
equivalence is therefore proved in two steps, both EQUIVALENT (exit 0):
``make equiv-metal-logic`` (the patched RTL's synthesized netlist against the
patched RTL) and ``make equiv-metal-final`` (the routed netlist against that
netlist, with its stages).

Not run here
------------

The whole sign-off of the metal database and the release runs are in
*signoff-10*. No DRC draw of the metal GDS has been made yet, so the windows
that the changed wires cross are not checked by the deck (*drc-07*).
