lanes4-01: the four-lane derivative
===================================

This run built the four-lane derivative ``nautical_cc_lanes4`` from its
source to GDS and signed it off. The source is ``rtl/`` (ce10e80) with the
error weights patch (``eco/rtl.patch``) and ``LANES`` = 4, and the testbench
is the locked one with ``eco/tb.patch``, written into ``build/lanes4`` by
``make lanes4-source``. Every stage ran once, at eight threads, and nothing
was changed between stages: no path needed a fix in the source and no
exception was written.

Source and function
-------------------

``make check-lanes4-source`` compared 20 RTL and 3 testbench files with
their patched sources and found no difference. On a copy with one more edit
in ``nautical_cc.sv`` (``LMEMS = (LANES + 2) / 2``) it exited 1::

  lanes4 source: /tmp/l4bad/rtl/nautical_cc.sv differs beyond the lane count at [38]
  lanes4 source: 20 RTL and 3 testbench files compared, 1 differences

``signoff run signoff/nautical_cc_lanes4.toml --only
lock,design,bench,coverage,mutants -j 4`` passed every check. The twelve
bench runs passed at four lanes, with an interval of 16 cycles and a latency
of 133. Coverage was 100% of 1,165 lines and 365 of 366 branches (the hold
arm of ``cc_select.sv:85``, as in the frozen design). The mutant check caught
28 of 30 (2 more proved equivalent) and 18 of 20 in the control logic, in
459 s.

The four survivors are the same changes as four of the frozen draw's six
(*mutants-02*), at other numbers, and the reasons written there hold for
them unchanged, because the code they change is the same at four lanes:

==========  =======================================  ==========================================
mutant      change                                   why no port shows it
==========  =======================================  ==========================================
13          lane 1 clock gate test pin inverted      the lane is clocked on every edge, which
                                                     costs power only (frozen mutant 12)
29          ``u_refine2.bank_masks[119]`` inverted   the bit toggles an odd number of edges
                                                     between write and read (frozen 30)
97          ``emit`` held at 0 in ``start_tag``      ``start_tag`` feeds only ``tile_abort``,
                                                     which every tile sets again (frozen 96)
99          ``addr_valid`` held at 1                 a tile's address is in the FIFO about
                                                     100 cycles before its line (frozen 99)
==========  =======================================  ==========================================

Survivors 29 and 97 were not simulated again at four lanes.

Synthesis and floorplan
-----------------------

Synthesis used the widths (8 to 32 flops) and the enable estimate of release
2.0. It gave 122,047 cells, 23,703 of them registers, in 19,919 um2, with 629
inferred gates in front of 14,282 flops and 231 enable bits in small sets on
their muxes; no enable was late. The routed netlist was proved equal to the
patched RTL at ``LANES`` = 4 with the synthesis hints (``EQUIVALENT``, 16
boxes).

The floorplan derived a core of 246.888 x 164.700 um (4,572 sites by 610
rows, aspect 1.499) and a die of 250.992 x 169.020 um from the origin, and
placement started at 53.87%. The derivation is in the specification's
section *Four-lane derivative*. ``make lanes4-ci-flow`` passed the floorplan
check with 16 macros, the pin sides and orders, the chains and every gate's
test pin on ``scan_en`` (673 gate test pins, 629 of them moved there by the
scan swap).

Placement and the layout risks
------------------------------

Placed timing at SS, with ideal clocks, scan flops, clock gates, the
derates and the uncertainty, was +47.8 ps setup and +9 ps hold. The worst
paths are the lanes' multipliers and the refine passes' squares, none of them
at a risk that the plan names. ``make lanes4-risk-report`` times each risk at
SS (the design's worst path for reference)::

  risk                              slack ps (3_place)  slack ps (6_final)
  trial read to the packer                     598.8              582.8
  L1 read to lanes 2 and 3                     580.2              565.8
  lane totals into mode select                 110.3               88.9
  design                                        47.8               23.0

The trial and L1 reads keep over 560 ps, because every read is registered
beside its macro, and the four-way compare in mode select keeps 89 ps after
routing. At the built tree the worst inferred enable had +16.5 ps
(``clockgate$_9``) against +7.1 ps for the design, by placement wires.

Clock tree and routing
----------------------

The clock report on the routed, extracted database:

======================================  ==============  ==============  =====
figure                                  SS              FF              bound
======================================  ==============  ==============  =====
clk pins (32 register file pins)        23,661          23,661
insertion, latest late edge             292.5 ps        187.3 ps        350
skew                                    28.3 ps         22.5 ps         80
register file clock pins                258.4 to        169.9 to
                                        281.6 ps        183.9 ps
corner macros (raw 0, raw 2, queue 1,   281.3, 279.6,   183.7, 180.2,
queue 3), latest pin                    265.9, 260.2    174.6, 170.9
======================================  ==============  ==============  =====

Global routing ended with no overflow (the tightest area at 99%), and
detailed routing left 0 violations and 0 antenna violations. The flow read
+23.0 ps setup at SS and +2.4 ps hold at FF on the extracted wires.

Sign-off
--------

``make signoff-lanes4 SIGNOFF_ARGS=--record THREADS=4``, run in the working
checkout at dad2dcf, took 52 minutes and gave::

  SIGNOFF PASS nautical_cc_lanes4: 29 passed; not applicable: frozen, antenna, levels, faults, record

and every own check passed: the four-state reset check on the patched RTL
and on the synthesized netlist, the shift test through all 9 chains with the
resets held and released, the clock report, the floorplan check, the SLVT
check (24.8% of 141,252 cells), the routed netlist's equivalence, the source
check and the view check. The worst hold path at FF is +2.4 ps, from
``u_packer.line_tag[2]`` to ``raddr_in[5]`` of trial 2, against the 50 ps hold
of the register file. The default DRC draw checked 89 of the die's 442
windows and found no marker outside the 14 rules that stock blocks break.
Sign-off's own RTL proof rests 4,087 of 73,651 compare points on 20,000
random cycles; the project's equivalence check proved the routed netlist
in full.

The views were written with ``make lanes4-views`` and committed with ``make
lanes4-update-views``. The view check passed, and failed on a LEF with the
old name (exit 2), on the sign-off GDS, whose top cell is ``nautical_cc``
(exit 1), and on the first SDC views, which set ``current_design
nautical_cc`` (exit 1); the view script now writes the cell name there.

Models
------

``make lanes4-compare-models`` failed at first on 45 figures, all at the
``clk`` driving cell and at ``tile_addr[0]`` to ``tile_addr[5]``::

  compare-models: FAIL tile_addr[0] hold rise clk: model 119.6 ps, block 115.2 ps, difference +4.4 ps
  compare-models: FAIL tile_ready co_max rise clk: model 368.0 ps, block 364.9 ps, difference +3.1 ps

These are the two known model differences of release 2.0, a little larger on
the taller die: the ``clk`` driver sees the model's pin as a lumped load
(2.9 to 3.1 ps, 2.6 ps at 2.0), and the slew tables miss the long wires of the
six lowest ``tile_addr`` pins (3.8 ps in the slew set, 2.4 ps at 2.0). The
derivative's listed bounds are therefore 3.5 ps for the driver, 4.5 ps for the
slew and 5 ps for ``tile_addr`` in the full set, where both add up to 4.4 ps.
With them the comparison passed at SS and FF. The TT models and the shift
mode were not compared.

Against the 2.0 ECO database
----------------------------

The 2.0 ECO database also holds the weights, at three lanes. Its figures are
those of signoff-05 and power-01.

========================================== ================ ================
figure                                     2.0 ECO          derivative
========================================== ================ ================
lanes, register files                      3, 15            4, 16
synthesized cells (sign-off count)         103,379          122,031
placed cells                               121,277          141,252
standard-cell area (um2)                   16,735.2         19,520.5
die (um)                                   233.280 x        250.992 x
                                           157.140          169.020
die area (um2)                             36,658           42,423
utilization at the start of placement      53.89%           53.87%
clock gates, RTL and inferred              41, 565          44, 629
flops behind an inferred gate              12,744           14,282
clk insertion, skew at SS (ps)             280.2, 32.9      292.5, 28.3
setup at SS, functional (ps)               +20.9            +29.9
hold at FF, functional (ps)                +5.0             +2.4
setup at SS, shift (ps)                    +274.9           +397.3
standard-cell power (mW)                   43.0             50.7
  flops, clock tree, logic (mW)            18.1, 10.1, 14.8 21.4, 11.6, 17.7
power in all (mW, estimate)                116.2            127.4
static IR drop (estimate)                  1.52%            1.57% (11.0 mV)
SLVT share                                 24.0%            24.8%
latency, interval (cycles)                 133, 16          133, 16
========================================== ================ ================

The standard-cell power is 50.7 mW against the cap of 57.0 mW, and the IR
drop 1.57% against 3%. The ECO database's flops behind an inferred gate do
not count its own added logic, which was synthesized without gating.

Unchecked
---------

The register files have a typical view only and no layout, so their paths,
power and drop are estimates. DRC checked 89 of 442 windows in this run
(further draws in *drc-03*). Hold at FF has 2.4 ps of margin.
