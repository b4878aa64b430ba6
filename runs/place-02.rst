place-02: placed checks on the full netlist
===========================================

This run repeated place-01 with the stitch fix and ran ``make ci-flow``,
``make check-floorplan`` and ``make early`` on the placed DEF.

Floorplan and scan
------------------

``check_floorplan.py`` passed every check: 54.14% at the start of placement, an
aspect of 1.495, 16 fixed macros with halos in the planned pairs and
orientations, every port on its edge in bus order, clk 0.0 um from the middle of
the south edge, nine chains (2,917 or 2,918 flops on clk, 62 on cfg_clk), and
signal layers M2 to M7 with M8 and M9 for the supplies.

The same script was run once on a copy of the placed DEF with ``u_raw1`` turned
from R0 to MX, and a copy of the settings with signal layers M2 to M8. It failed
with exit code 1::

  FAIL  north row (raw0, raw1), ... ['u_raw1.u_macro is FS, not N']
  FAIL  signal layers M2-M8 within M1 to M7, up to M7
  check_floorplan: 2 checks failed

On a missing DEF it stops with exit code 2.

Constraints
-----------

``make ci-flow`` fails in both modes on unconstrained endpoints::

  FAIL timing: Warning: There are 12 unconstrained endpoints.
  FAIL timing:   u_refine2.u_solver.product_bx[12]$_DFF_P_/SI
  FAIL timing:   u_rst_sync.stage1$_DFF_P_/D

In functional mode the nine scan inputs have no input delay, so the SI pin of
each chain's first flop is untimed. In both modes ``rst_n`` and ``cfg_rst_n``
have a ``set_max_delay`` but no input delay, so the first stage of each reset
synchronizer is untimed. Both need a change to the constraints, and the flow
keeps failing on them until then. No constraint matched nothing, the macros
were legal and both supply nets were connected.

Placed timing
-------------

Functional mode misses setup by 155 ps (TNS -2.18 ns, 38 endpoints), with ideal
clocks. Shift mode meets setup. Hold reads -10 ps in both modes, which is the
hold uncertainty on paths with no clock tree yet.

============================== ======== ===========
unit                           failing  WNS (ps)
============================== ======== ===========
u_seed (spread to choice)      2        -155
g_lane[1].u_lane (error sums)  26       -83
u_regs (status counters)       3        -75
u_ingest                       3        -68
g_lane[3].u_lane               1        -28
u_refine2                      3        -4
============================== ======== ===========

The worst path runs from ``u_seed.a_spread[147]`` to ``u_seed.b_choice[1]``
through 19 cells (703 ps of logic, 36 ps of wire). The lane paths run from
``square[181]`` through a carry-save adder tree of FAx1 cells into
``channel_sum``, 24 cells deep.

Early sign-off
--------------

``make early`` on the placed DEF passed the lock, tap, exception and SDC checks
and failed ``constrained`` on the same scan inputs::

  PASS  placement    2 of 2 items passed, 21 s
  FAIL  constrained  18 of 19 items passed, 188 s
          fail input_delay/func: 9 inputs have no set_input_delay: scan_in[0], ...
          note: timed by set_max_delay alone, with no port budget: cfg_rst_n, rst_n

Sign-off accepts the reset pins with a note, while the flow's own check fails on
their synchronizers. Either the reset pins get an input delay, or that check
is narrowed with a written reason.
