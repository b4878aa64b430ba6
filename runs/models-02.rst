models-02: TT corner and scan shift
====================================

*models-01* compared the hand-off timing models with the routed block at SS
and FF in the functional mode only. ``make compare-models`` now also compares
the TT models, and both modes, so each database has eighteen comparisons:
SS, TT and FF, each with the full, bare and slew constraint sets of the
functional SDC and of the shift SDC. The TT block session reads the TT cell
libraries, the ones that the view script takes for the TT model. Each
figures file names the constraints its session read, and the comparison
fails if they are not the set's own.

The views were made with ``make views``, ``views-eco``, ``lanes4-views`` and
``1200-views`` (``THREADS=4``). The frozen, ECO and derivative models were
byte-identical to the committed ones in ``views/``.

Scan ports
----------

The first run failed every shift set of every database on the same 72
figures: setup and hold at ``scan_in[8:0]`` and both clock-to-outputs at
``scan_out[8:0]``, each edge, which only the block had. The models are
written from the functional constraints, which hold ``scan_en`` and
``scan_in`` at 0, so they have no arc at ``scan_in`` and no timing group at
``scan_out``. No bound can cover a missing arc, so the shift sets now list
those two port patterns as left out of the models (``--unmodelled``), and a
pattern that matches no figure fails. That check failed once while its
patterns were read as character classes, so that ``scan_in[*]`` matched
nothing, which is how the fault was found. Every other figure of a functional
port was within 0.002 ps of its functional-mode figure in both sessions.

The derivative's chain head
---------------------------

In the derivative only, ``tile_data[48]`` read low in the model in shift mode:
setup by up to 4.4 ps at SS in the bare and slew sets (6.5 ps in the full set,
with the clock driver's miss), and hold by 1.8 ps. The flop that takes it,
``u_ingest.raw_wdata[48]``, is the first flop of chain 4, with ``scan_in[4]``
on its SI pin. The cell's checks on D depend on SE and SI. The functional
constraints hold ``scan_in`` at 0, which selects the check under !SE and !SI
(setup 14.2 ps, hold -9.9 ps at SS), while the block in shift mode uses
18.6 and -8.1 ps. A functional session without the case analysis on
``scan_in`` gave the shift figures, which confirms the cause. The difference
is listed for the derivative alone, at 5 ps (7 ps in the full set).

Results
-------

Figures are model minus block, the largest over all sets and corners, resets
apart. Every database passed every set after the changes above.

===========  =========================  ==========================  =======================
database     largest other difference   reset inputs, clk flops     result
===========  =========================  ==========================  =======================
frozen       -2.6 ps, ``line_ready``    -216.3 ps (bound 230)       18 of 18 passed
             setup at FF
ECO          +2.5 ps, line outputs      -216.5 ps                   18 of 18 passed
             at FF
derivative   -6.5 ps, ``tile_data[48]`` -218.8 ps                   18 of 18 passed
             in shift (listed)
grade        -2.8 ps, ``tile_addr[15]`` -224.3 ps                   18 of 18 passed
             at a 40 ps transition
===========  =========================  ==========================  =======================

At TT every difference lay between those of SS and FF, so TT keeps the lists
and bounds of the other corners. The grade's figures stay within release
2.0's bounds (3 ps for the clock driver and the slew tables, 230 and 90 ps
for the resets), though at -2.8 ps and -224.3 ps they come close.

A copy of the grade's TT model with the ``tile_valid`` setup table raised by
5 ps made ``make 1200-compare-models`` exit 2 with that port's difference of
+5.0 ps in the bare and slew sets of both modes. In the full sets it read
+3.6 ps, so an error of about 3 ps in a table can still hide under the clock
driver's bound there.

Not run
-------

The three SPEF views of a database hold one extraction, so TT and FF do not
test corner parasitics. There are no shift-mode models, so the scan ports'
timing at the chip rests on the shift SDC view with the netlist and SPEF.
