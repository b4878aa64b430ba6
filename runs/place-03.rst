place-03: equivalence of the placed netlist
===========================================

``make equiv-place`` compared ``3_place.v`` (scan flops, chains and the scan
output gates in, tap cells out) with the RTL, with ``scan_en`` and
``scan_mode`` held at 0.

What was seen
-------------

The first attempt, on place-02's netlist, was rejected before any proof::

  Verdict: REJECTED (exit 3): candidate-undefined-module in/net.v:151215:
  instance _146146_ (INVx1_ASAP7_75t_R) in module nautical_cc: INVx1_ASAP7_75t_R is defined nowhere

Cause
-----

Synthesis maps to the LVT and SLVT cells only, and the equivalence check reads
those libraries. The flow read all three flavors, so the repair inside
timing-driven placement added RVT buffers and inverters.

Fix
---

The settings now name the flavors (``vt_flavors``, L and SL), and every stage
reads only their LEF and Liberty files. After the rerun::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0, scan_mode=0 ...
  boxes, compared at their pins alone: 16

The check took 39 s. ``check_floorplan.py`` passed again, and ``make ci-flow``
still fails on the same 12 unconstrained endpoints as in place-02.

================================ ============ ============
figure                           place-02     place-03
================================ ============ ============
equivalence                      rejected     equivalent
setup WNS, functional (ps)       -155         -153
setup TNS, functional (ps)       -2182        -746
failing endpoints, functional    38           13
placed cell area (um2)           19074        19179
utilization after placement      55.0%        55.3%
================================ ============ ============

The lane error sums (``g_lane[1].u_lane``) no longer fail, since the flow
repairs them with SLVT rather than RVT cells. The worst paths are now in
``u_seed`` (``a_spread`` to ``b_choice``, 18 cells, -153 ps) and ``u_regs``
(``u_ingest.tile_accepted`` to ``accepted_count``, 140 um apart, -138 ps).
