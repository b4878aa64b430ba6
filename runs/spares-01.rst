spares-01: spare cells in the frozen and ECO databases
=======================================================

Release 3.0 adds spare cell groups to the frozen database, and the error
weights ECO is built again on it. The RTL, the synthesized netlist and the
ECO's patches and scripts are unchanged: the synthesized netlist came out
byte-identical to release 2.0's (``52d15272...``). The derivatives build with
``SPARES=0`` and were not rebuilt.

What was run
------------

At commit 99d6018, on the working build:

- ``make gds``: synthesis, floorplan and power grid reused, then global
  placement, the new stage ``flow/3_1_spare_cells.tcl``, scan stitching,
  detailed placement, the tree, repair, routing, fill and the GDS merge, in
  4 min 30 s at 4 threads. Three earlier versions of the stage were stopped by
  detailed placement's own check (groups over taps) or by the floorplan check
  (groups that legalization moved, and a candidate step of 0.5 um that missed a
  0.4 um window), and mended in the script.
- ``make check-floorplan``, ``make check-floorplan-fault``, ``make ci-flow``
  and ``make equiv-place`` on the placed database.
- ``make eco-gds``, then ``make signoff SIGNOFF_ARGS=--record`` and
  ``make signoff-eco SIGNOFF_ARGS=--record`` side by side.
- ``make update-views`` and ``make update-views-eco``, then ``signoff run
  --only rebuilt`` on both configurations.

The spare grid
--------------

The stage lays a grid over the core at a 16 um pitch, which gives 14 by 10
squares of 16.37 by 15.28 um on the 229.2 x 152.8 um core. Each square takes
one group at the free row span nearest its center, clear of the macro halos,
the pin channels' blockages and the taps; 11 squares lie under register files
and take none. The groups are laid on their rows' sites and placed firm, so
that detailed placement moves the logic around them. ``check-floorplan`` on
``build/flow/3_place.def``::

   pass  129 spare groups for 129 grid squares with room for one (14 by 10 at a 16.0 um pitch)
   pass  every group holds exactly INVx1, INVx1, NAND2xp5, NAND2xp5, NOR2xp33, NOR2xp33, NAND3xp33, NOR3xp33, AOI22xp5, OAI22xp5, XOR2xp5, BUFx2, DFFHQNx1, TIELOx1 []
   pass  every spare input and flop D on its own group's tie cell (0 not) []
   pass  no tie cell drives a pin outside its group []
   pass  every spare output unconnected (0 connected) []
   pass  every spare flop clocked by clk []
   pass  every spare placed, outside the macro halos and pin channels []
   pass  one group in each grid square with room (0 squares shared, 0 groups outside them)
     spares: 129 groups, 1806 cells, 152.35 um2
   pass  every standard-cell row point within 20 um of a group by Manhattan distance (farthest 18.1 um at (98.7, 138.9))
     inside the pin channels the farthest row point is 31.7 um from a group
   pass  utilization with the spares 54.33% within 1 point of 54%

Utilization on the power grid's database, without spares, is 53.89% as in
release 2.0. The reach is measured at 1 um steps along every row outside the
macro halos and the pin channels. Inside the channels, where only repair
buffers stand, the farthest point is 31.7 um from a group; that figure is
reported and not judged.

Checks seen to fail
-------------------

- ``make check-floorplan-fault`` removes group 64 from a copy of the placed
  DEF. The check exits 1 on ``FAIL 128 spare groups for 129 grid squares``;
  the reach still passes there (18.1 um).
- A copy of the placed DEF with the scan input of
  ``u_seed.seed_masks[7]``, the first flop of chain 3, taken off its net
  fails the chain check (``chain 3: scan_in[3] through 0 flops``, ``every scan
  flop is on exactly one chain (20398 scan flops, 17856 chained)``). The
  check selects ``SDF*`` cells, so the ``DFFHQNx1`` spares are not counted.

Unconstrained endpoints and equivalence
---------------------------------------

``make ci-flow`` lists in both modes only the three reset synchronizer first
stages that it listed at release 2.0, each timed by its ``set_max_delay``.
No spare pin is listed: a spare flop's D is a clocked endpoint of ``clk``
whose data is the tie cell's constant, so the check does not count it as
unconstrained, and no entry names the spares. The check itself is unchanged;
its failure on a real unconstrained endpoint was not exercised again here. ``make equiv-place`` passed
(``EQUIVALENT``, registers free), and sign-off's ``equiv`` (6 of 6) and
``rtl`` (7 of 7) items passed on both routed databases; neither lists the
spare flops, whose outputs reach nothing.

ECO database
------------

The ECO's sweep starts from the nets it disconnected, and spare outputs have
no net: the routed ECO DEF holds all 1,806 spare cells. Its setup repair
clears dont_touch on every cell, and the metal-only stage found 0 of the
1,806 spares with dont_touch on the routed ECO database, as expected. Sign-off
counts 3,845 changed cells (release 2.0: 3,729) against the bound of 5,124;
the spares are in both the start and the end and count neither way.

Sign-off
--------

Both whole runs failed on ``rebuilt`` alone, since the timing models of the
new layouts differ from release 2.0's; every other item passed (28 and 29)
and every own check passed. The abstracts of both databases equal release
2.0's, which stay committed unchanged: the outline, the pins and the register
file places did not move. After ``update-views`` wrote the new models,
``rebuilt`` passed 10 of 10 on both. The figures, from the runs' reports:

================================ ============ ============ ============ ============
figure                           2.0 frozen   3.0 frozen   2.0 ECO      3.0 ECO
================================ ============ ============ ============ ============
setup slack, SS (ps)             +32.8        +38.5        +20.9        +22.7
hold slack, FF (ps)              +4.9         +3.9         +5.0         +3.9
standard-cell power (mW)         43.99        44.36        42.96        43.33
power in all (mW)                118.67       119.05       116.17       116.55
cell area (um2)                  16,493       16,638       16,735       16,890
clock power (mW)                 not read     10.51        not read     10.20
clock skew (ps)                  not read     32.7         not read     32.5
static drop (%)                  not read     1.56         not read     1.52
ECO changed cells                                          3,729        3,845
die area (um2)                   36,658       36,658       36,658       36,658
================================ ============ ============ ============ ============

The spares add 0.37 mW of standard-cell power to each database, against the
estimate of about 0.25 mW for the spare flops' clock pins and leaf wire; the
rest is the spares' leakage and the tie cells. Both stay under the 48.0 mW
cap and the 38,300 um2 die goal.

Not run here
------------

The release runs of both databases from a clean clone are in *signoff-10*.
The default DRC draw of each whole run checked 77 of 384 windows; the further
draws are in *drc-07*. The timing models were compared with the routed
blocks by ``make compare-models`` and ``compare-models-eco`` as listed in
*signoff-10*.
