freeze: synthesized size of the frozen RTL
==========================================

The RTL is frozen at commit ce10e80. ``make synth`` and ``make place`` were run
on it at ``LANES`` = 3 with four threads.

==============================================  ==============
figure                                          value
==============================================  ==============
cells after synthesis                           114,890
registers                                       20,408
standard cell area after synthesis (um2)        14,455
standard cell area after the scan swap (um2)    16,018
macros                                          15
macro area (um2)                                3,698.5
tap cells (um2, estimated by the floorplan)     113
core at 54% utilization (um)                    234.5 x 156.6
aspect                                          1.497
utilization at the start of placement           54.14%
==============================================  ==============

From synthesis::

  cells 114890
  registers 20408
  area 18153.058

The synthesis area includes the macros (14,455 + 3,698.5 um2). From the
floorplan::

  Floorplan: cells 16017.5 um2 after scan swap, macros 3698.5 um2, taps about 112.6 um2
  Floorplan: core 234.468 x 156.600 um (580 rows of 4342 sites), aspect 1.497, area 36717.7 um2

The placement that followed passed ``make ci-flow`` (constraints, macros,
supplies, floorplan and scan targets, and 25.8% SLVT).
