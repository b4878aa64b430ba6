drc-05: DRC draws on the tall outline and the 2.0 frozen GDS
============================================================

The draws ran with ``make drc-draw DRC_CONFIG=... DRC_SEED=N`` on three cores
each, beside the layout and release runs of *tall-02* and *signoff-08*, and
took 12 to 15 minutes each. Each draw's window list is committed in
``runs/drc-windows``, and the coverage below counts those lists with
``flow/drc_windows.py``. The tall outline's default draw is that of the whole
run of *tall-02* on the final layout, listed with ``make drc-default
DRC_CONFIG=nautical_cc_tall``.

Four draws on the tall outline's first layout (seeds 2 to 5) passed, but the
grid and hold changes of *tall-02* replaced that GDS, so their lists were
deleted and the seeds drawn again on the final one. The frozen seed 6 and one
run of seed 8 were stopped while the released databases were rebuilt or the
release runs needed memory, and both were drawn again later. Stopped draws are
not counted.

Results
-------

Every counted draw passed, with no marker outside the rules that stock blocks
also break.

.. list-table::
   :header-rows: 1

   * - GDS
     - draws passed
     - seeds
     - windows in the committed lists
   * - tall outline
     - 9
     - default, 2 to 9
     - 284 of 384
   * - 2.0 frozen
     - 15
     - default, 2 to 15
     - 324 of 384

The frozen GDS is that of the working checkout, whose netlists and DEF equal
release 2.0's (``make check-release-2.0``). Its new lists now exceed the 304
windows that *drc-03*'s lost lists held.

Not checked: 100 of the tall outline's windows and 60 of the frozen GDS's.
No new draw ran on the ECO, derivative or grade GDS, which keep the coverage of
*drc-04* (258 of 384, 233 of 442 and 268 of 384).
