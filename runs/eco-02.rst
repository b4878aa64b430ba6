eco-02: equivalence of the routed ECO netlist
=============================================

The project's own equivalence check of the ECO database proved the routed
netlist against the patched RTL. It ended undecided (exit 2): the checker
found no partner for 639 registers of the routed netlist, with the synthesis
of either RTL as hints. The sign-off equiv and rtl checks passed on the same
netlist. A proof against the joined netlist, which ``make equiv-eco-logic``
proves equal to the patched RTL, had stopped before it began, because the
equivalence rule set the top's ``LANES`` parameter, which a netlist does not
have.

Fix
---

The rule now takes the reference's parameters from ``EQUIV_REF_PARAMETERS``,
which is ``-G LANES=$(LANES)`` for the RTL and empty for a netlist. ``make
equiv-eco-final`` proves ``build/eco/flow/6_final.v`` against
``build/eco/join/nautical_cc.v``, with ``scan_en`` and ``scan_mode`` at 0
and ``scan_out`` taken off both sides, as in the frozen proof. ``make
own-checks-eco`` runs ``equiv-eco-logic`` and then ``equiv-eco-final`` in
place of the undecided proof.

Results
-------

Both runs were made on the ECO database as signed off for release 1.0, which
was not rebuilt, with 4 threads.

.. list-table::
   :header-rows: 1

   * - proof
     - reference
     - verdict
     - time
   * - routed ECO netlist, release 1.0
     - patched RTL
     - undecided, 639 registers without a partner (exit 2)
     - budget of 3,600 s
   * - routed ECO netlist
     - joined netlist
     - equivalent (exit 0)
     - about 90 s
   * - routed ECO netlist
     - joined netlist with two ``final_sum`` bits of lane 2 swapped
     - no proof, differs at ``g_lane[2].u_lane.total[0]`` (exit 2)
     - about 80 s

The checker accepted the proof with the registers free rather than paired one
to one, and with the reference free to start in any state, as in the frozen
proof. The ``eco-equivalence`` row is gone from ``signoff/pending``, which is
empty again.

Not checked: glitches on clocks and resets, as in every proof of the project,
and the scan path, which is held off.
