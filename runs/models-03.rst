models-03: scan shift timing models
===================================

Until release 2.3 each database had functional timing models only, written
from the functional constraints, which hold ``scan_en`` and ``scan_in`` at 0.
They have no arc at ``scan_in`` and no timing group at ``scan_out``, and the
shift sets of the comparison listed those ports as left out (*models-02*).
This run adds a scan shift model at SS, TT and FF for each of the five
databases and compares it with its routed block in shift mode.

What was run
------------

On the release databases of the working build, whose netlists and routed
DEFs ``make check-release-2.0`` to ``check-release-2.3`` had just found equal
to their release sums, at commit fb1ccda:

- ``make views``, ``views-eco``, ``lanes4-views``, ``1200-views`` and
  ``tall-views``. ``flow/7_views.tcl`` wrote each shift model in a session of
  its own that loaded its corner's cell libraries alone and read that
  corner's SPEF, with the database's shift SDC view less its
  ``set_driving_cell`` commands (``build/.../views/work/model_shift.sdc``). The
  functional models and the abstracts came out byte-identical to the
  committed ones. The shift models were copied to ``views/`` with the
  ``update-views`` targets.
- ``make check-views``: 9 of 9 scan inputs timed and 9 of 9 scan outputs with a
  clock-to-output in each shift model, and each faster corner with the
  shorter clock-to-output at every output that has one at both corners (198
  in the functional models, 207 in the shift models of the frozen database).
- The five comparison targets, first with ``COMPARE_MODES=shift`` and then
  with both modes, and ``make check-models-fault``.
- ``signoff run --only rebuilt`` on each of the five configurations: the
  committed shift models equal the built ones (0 entries differ).

First comparison
----------------

With no port left out and the release 2.3 lists, every database failed the
full and slew shift sets, and the derivative also the bare set. Grouped by
port and figure, the largest differences (model minus block, over SS, TT and
FF) were:

- Setup at ``scan_in`` in the slew set, 3.7 ps (frozen, ECO) to 4.0 ps
  (derivative, grade, tall outline), the model the lower. The bare set agreed
  within 0.1 ps.
- Setup and hold at ``scan_in`` and both clock-to-outputs at ``scan_out`` in
  the full set: up to 3.3 ps (frozen, ECO), 4.2 ps (derivative), 3.7 ps
  (grade) and 3.4 ps (tall) at ``scan_in``, and up to 3.1 ps at ``scan_out``.
- In the derivative, hold at ``line_ready`` rising: 7.4 ps in the bare and slew
  sets and 9.9 ps in the full set at SS (5.5 and 7.9 ps at TT, 4.8 and 7.4 ps
  at FF), the model the higher.

Diagnosis
---------

**Scan input slew.** Each ``scan_in`` drives a hold buffer (for example
``hold8072``, HB2xp67, on ``scan_in[2]`` of the frozen database). The frozen
SPEF gives each scan input's net 2.0 to 14.7 fF, where the ``tile_addr``
nets have 0.21 to 0.27 fF. The slew-set misses follow that wire: 3.7 ps at
``scan_in[6]`` (14.7 fF), 3.0 ps at ``scan_in[2]`` (12.3 fF), 1.5 to 2.3 ps at
``scan_in[0]``, ``[1]``, ``[3]`` and ``[7]`` (7.3 to 7.7 fF), and within 1 ps
at ``scan_in[4]``, ``[5]`` and ``[8]`` (2.0 to 2.8 fF). The model's checks are
tables of the pin's transition, and a 40 ps transition at the port reaches
the buffer degraded by the wire, which the model does not see. The same cause
gave the derivative's ``tile_addr`` bound of 4.5 ps (*lanes4-01*), which is
now listed for ``scan_in`` setup in the slew set of every database.

**Clock driver.** With the committed driving cells, the clock port's driver
sees the model's pin as a lumped load, as in the functional models, and its
miss (up to 3.1 ps at the derivative's ``scan_out``) adds to the slew miss
at ``scan_in``. Listed: ``scan_in`` setup and hold at 5 ps, the derivative's
full-set bound at ``tile_addr``, and ``scan_out`` at the clock driver's bound
(3 ps, 3.5 ps in the derivative).

**Derivative, ``line_ready`` hold.** A block session at SS with the bare shift
set reported the worst rising hold path from ``line_ready`` to
``u_outq.line_valid`` D (SDFHx1) with a data delay of 143.8 ps, a capture
latency of 249.8 ps and a library hold of 7.3 ps: a figure of 113.3 ps. The
model session's path ends at the model's pin with a library hold of
120.7 ps. The shift model's ``hold_rising`` table at ``line_ready`` starts at
120.68 ps (rise) and 118.28 ps (fall); the functional model's at 114.48 and
119.49 ps. The falling edge agrees with the block (118.3 ps at
``u_outq.line_sent``). A block session with the case analysis on ``scan_en``
and ``scan_mode`` left out found the same worst rising end with the same slack
(-123.3 ps), so the constants are not the cause. Which end the model's 120.7 ps
stands for was not found. The model is the more pessimistic, and the entry
is listed for the derivative at 8 ps (bare and slew) and 10.5 ps (full).

**Chain head.** With the shift model, the derivative's ``tile_data[48]``
agreed within 0.1 ps in the bare and slew sets and by 2.7 ps in the full
set, within the clock driver's bound, so its entries were removed
(commit 2086812) and ``lanes4-compare-models`` with ``COMPARE_MODES=shift``
passed again.

Results
-------

After the lists above, every comparison of every database passed: the nine
functional and nine shift comparisons (SS, TT, FF; full, bare, slew) of the
frozen, ECO, derivative, grade and tall outline databases. The largest
differences at the scan ports, over the three corners, computed from the
comparison's figure files (all 72 scan figures on both sides in every set):

===========  ==========  ==========  ==========  ==========  ==========  ==========
database     full in     full out    slew in     slew out    bare in     bare out
===========  ==========  ==========  ==========  ==========  ==========  ==========
frozen       3.3 ps      2.7 ps      3.7 ps      0.9 ps      0.0 ps      0.9 ps
ECO          3.3 ps      2.7 ps      3.7 ps      0.9 ps      0.0 ps      0.9 ps
derivative   4.2 ps      3.1 ps      4.0 ps      0.5 ps      0.0 ps      0.8 ps
grade        3.7 ps      2.2 ps      4.0 ps      0.4 ps      0.0 ps      0.4 ps
tall         3.4 ps      1.7 ps      4.0 ps      0.8 ps      0.0 ps      0.8 ps
===========  ==========  ==========  ==========  ==========  ==========  ==========

Bad inputs
----------

- ``make check-models-fault`` removed the ``setup_rising`` group of
  ``scan_in[3]`` from a copy of the frozen SS shift model
  (``flow/drop_model_arc.py``) and compared the three shift sets at SS with
  it. Each set failed with ``clk_inputs setup clk: only the block has 2
  figures, at 1 ports: scan_in[3]``, so the target passed.
- ``flow/check_views.py`` on a frozen SS shift model without the timing groups
  of ``scan_in[3]`` exited 1: ``Liberty shift_ss: 8 of 9 scan inputs timed``
  and ``scan_in[3] has no timing group``.
- A copy of the frozen configuration whose shift ``rebuilt`` entry named
  files that do not exist failed ``rebuilt`` (``there is no file
  views/frozen/nautical_cc_nomode_*.lib``), so the explicit shift entry in
  each configuration fails when the shift models are absent.
