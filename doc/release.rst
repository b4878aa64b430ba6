===========================
Nautical-CC release notes
===========================

Release 1.0.1
=============

Release 1.0.1 is commit ad083ad. It holds the same two databases as release
1.0: neither layout changed, and every recorded figure is as before. The
changes are in the hand-off views, the own checks and the records.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - change
   * - LEF abstract
     - The outline is the die (238.468 x 160.600 um), with ``ORIGIN -0.052
       -0.160`` and ``FOREIGN nautical_cc 0.052 0.160``, so that an instance
       abuts by its outline and every signal pin lies on an edge
       (*Nautical-CC hand-off*, section Origin). The view check holds the
       outline to the DEF's die area and every signal pin to the outline.
   * - committed views
     - The abstract and the SS, TT and FF models of both databases are in
       ``views/frozen`` and ``views/eco``, and both sign-off configurations
       compare them with the views built from the database (``rebuilt``).
   * - timing models
     - ``make compare-models`` and ``make compare-models-eco`` compare every
       port group's setup, hold and clock-to-output with the routed block at
       SS and FF. Three differences beyond 1 ps remain, listed with their
       causes (*Nautical-CC hand-off*, section Timing models against the
       block).
   * - ECO equivalence
     - The routed ECO netlist is proved equal to the joined netlist, which
       is proved equal to the patched RTL, so ``make signoff-eco`` exits 0.
   * - ECO testbench
     - The weights reset run places one ``cfg_rst_n`` cut that drops a
       ``WEIGHTS`` write and one that lets it land, and checks each
       read-back exactly.
   * - DRC draws
     - 24 draws of the deck on the frozen GDS checked 362 of the 408 windows, and
       18 on the ECO's 347, all clean (``runs/drc-01.rst``).
   * - routed picture
     - The register files are named upright.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - frozen
     - ECO
   * - ``make signoff`` and ``make signoff-eco`` with ``--release``, from
       clean clones of ad083ad
     - SIGNOFF PASS, 30 checks, own checks pass, exit 0, 55 minutes
     - SIGNOFF PASS, 31 checks, own checks pass, exit 0, 65 minutes
   * - ``.ci/run`` in a clean clone with an empty home folder
     - 6 passed, 0 failed, 486 s
     -

The runs are recorded in ``runs/signoff-04.rst``, the DRC draws in
``runs/drc-01.rst``, the views in ``runs/views-02.rst``, the model
comparison in ``runs/models-01.rst`` and the ECO proof in
``runs/eco-02.rst``.

What stays open
---------------

* 46 windows of the frozen GDS and 61 of the ECO's have not been checked
  by the DRC deck (``runs/drc-01.rst``).
* The timing models' three listed differences, and the TT models and shift
  mode, which were not compared.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates.
* Six mutants survive in each design with written reasons
  (``runs/mutants-02.rst``).


Release 1.0
===========

Release 1.0 is commit d6b292b. It hands chip integration two databases
of the Nautical-CC block, a 4:1 multisample color compressor, flat in ASAP7
at 1.1 GHz with 15 register-file macros at ``LANES`` = 3:

* the frozen design, from the RTL frozen at ce10e80, and
* the error weights ECO, which adds the ``WEIGHTS`` register at address 5
  and weighs each lane's channel errors (*Nautical-CC error weights ECO*). It
  is made by a scripted stage on the frozen routed database, with the
  outline, the pins and the macro places unchanged.

Both pass the whole sign-off with the release bars. You rebuild them from a
clean checkout with ``make signoff`` and ``make signoff-eco``, and their
hand-off views with ``make views`` and ``make views-eco``.

What is delivered
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL and testbench, frozen
     - ``rtl/``, ``tb/``
   * - RTL and testbench of the ECO
     - ``eco/rtl.patch`` and ``eco/tb.patch``, applied by ``make eco-rtl``
   * - constraints, one file a mode
     - ``constraints/``
   * - flow scripts, frozen and ECO
     - ``flow/``, driven by the Makefile
   * - sign-off configurations
     - ``signoff/nautical_cc.toml``, ``signoff/nautical_cc_eco.toml``
   * - hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF,
       SDC)
     - built into ``build/views`` and ``build/views-eco``
   * - insertion delay per macro and the ECO's cell changes
     - *Nautical-CC hand-off*
   * - run records
     - ``runs/``

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - frozen
     - ECO
   * - ``signoff run ... --release``, at d6b292b's design
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``make signoff`` and ``make signoff-eco`` from clean clones with
       ``--record``
     - SIGNOFF PASS, own checks pass, 52 minutes
     - SIGNOFF PASS, five of six own checks pass, exit 2 on the sixth (see
       below), 60 minutes

The figures of both databases are in ``runs/signoff.csv`` and the targets
against them in the README. ``runs/signoff-03.rst`` holds the runs.

Known limits
------------

* The project's own equivalence check of the routed ECO netlist with the
  patched RTL is undecided (639 registers without a partner),
  so ``make signoff-eco`` exits 2. It is listed in ``signoff/pending`` as
  ``eco-equivalence``. The sign-off command's ``equiv`` and ``rtl`` checks of
  the same netlist pass, and the joined netlist before layout is proved equal
  to the patched RTL by ``make equiv-eco-logic``. Release 1.0.1 settles it.
* The register files have a typical view only and no layout: paths through
  them, power and IR drop are estimates, and they are black boxes in the GDS.
* The DRC deck checks 82 of 408 windows a run; 256 windows of the frozen GDS
  and 82 of the ECO's have been checked.
* Six mutants survive in each design with written reasons
  (``runs/mutants-02.rst``); no simulation checks that a gated clock stops.
* The timing models leave out path exceptions with ``-to`` or ``-through``,
  and the abstract's outline starts at the DEF origin, 52 nm and 160 nm
  outside the die corner (*Nautical-CC hand-off*, section Open points).
  Both are settled in release 1.0.1.
