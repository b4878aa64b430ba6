models-01: timing models against the routed block
==================================================

This run compared the Liberty timing models of both databases with the routed
block's own timing, port by port, at SS and FF. It ran
``make compare-models THREADS=4`` (23 s) and ``make compare-models-eco
THREADS=4`` (24 s) on the views in ``build/views`` and ``build/views-eco``,
written by ``make views`` and ``make views-eco`` with the abstract placed on
the die (run record *views-02*). The databases were not rebuilt. Figures,
tables and logs are in ``build/models-compare/frozen`` and
``build/models-compare/eco``. Both targets passed.

Sessions
--------

Each corner and constraint set takes two sessions of
``flow/compare_models.tcl``, one after the other with four threads, each
under 5 s. The block session loads the corner's cell libraries, the
register files, ``6_final.odb`` and the corner's SPEF. The model session loads
the abstract LEF, the corner's model and a top, ``nautical_cc_top``, with the
24 ports of the hand-off netlist and one instance of ``nautical_cc``. Both
sessions read the same SDC and propagate both clocks. The three constraint
sets are:

========= ===================================================================
set       constraints
========= ===================================================================
full      ``constraints/nautical_cc.func.sdc`` as committed, with the
          ``BUFx4_ASAP7_75t_L`` driving cell on every input
bare      the same without ``set_driving_cell``, as the models were written
slew      bare, with a 40 ps transition on every input
========= ===================================================================

Slacks are not compared. In the block session a procedure of the sign-off
command resolves each port budget's reference register (on the tile port its clock arrives
about 216 ps after the clock port's edge at SS), while the model session has no register, so its budgets
count from the clock port. Each figure therefore counts from the clock port's
edge at 0, with no port delay, reference register or uncertainty in it:

========================= =====================================================
figure                    definition
========================= =====================================================
setup                     data delay from the input port + library setup
                          - capture clock latency - pessimism credit
hold                      capture clock latency + library hold + pessimism
                          credit - data delay
clock to output           arrival at the output port, late (max) and early (min)
setup under the reset     data delay + library setup, since
bound                     ``-ignore_clock_latency`` drops the capture latency
========================= =====================================================

The script times each rising and falling edge at the port alone, so an error
in one of a model's two tables is not hidden by the other. The table below
gives the worst figure over the ports of each group of the SDC (the largest,
and the smallest for the minimum clock-to-output), block first, then model.

Results, full set
-----------------

.. list-table::
   :header-rows: 1

   * - ports
     - figure
     - frozen SS (ps)
     - frozen FF (ps)
     - ECO SS (ps)
     - ECO FF (ps)
   * - tile inputs
     - setup
     - 128.7 / 127.5
     - 44.7 / 43.3
     - 127.5 / 126.3
     - 44.1 / 42.6
   * - tile inputs
     - hold
     - 184.3 / 185.9
     - 116.7 / 118.6
     - 186.4 / 188.2
     - 117.8 / 119.8
   * - ``tile_ready``
     - clock to output, max
     - 550.3 / 552.4
     - 335.1 / 337.1
     - 556.0 / 558.1
     - 338.0 / 340.1
   * - ``tile_ready``
     - clock to output, min
     - 372.1 / 373.0
     - 223.9 / 225.3
     - 373.1 / 374.2
     - 224.4 / 225.9
   * - line outputs
     - clock to output, max
     - 474.7 / 476.6
     - 291.9 / 293.9
     - 480.4 / 482.5
     - 294.9 / 297.0
   * - line outputs
     - clock to output, min
     - 313.2 / 314.3
     - 190.0 / 191.4
     - 314.7 / 315.9
     - 191.2 / 192.7
   * - ``line_ready``
     - setup
     - 86.8 / 85.6
     - 31.1 / 29.6
     - 85.5 / 84.2
     - 30.4 / 28.9
   * - ``line_ready``
     - hold
     - 128.3 / 129.9
     - 97.9 / 99.7
     - 129.8 / 131.5
     - 98.6 / 100.5
   * - register inputs
     - setup
     - 67.3 / 67.1
     - 27.5 / 27.3
     - 108.6 / 108.6
     - 42.0 / 41.9
   * - register inputs
     - hold
     - 1.4 / 1.7
     - 10.6 / 10.9
     - 1.3 / 1.6
     - 10.8 / 11.1
   * - register outputs
     - clock to output, max
     - 387.8 / 388.2
     - 206.7 / 207.1
     - 405.0 / 405.4
     - 214.8 / 215.1
   * - register outputs
     - clock to output, min
     - 162.0 / 162.3
     - 91.0 / 91.0
     - 161.8 / 162.0
     - 90.8 / 90.9
   * - resets
     - setup, ``cfg_clk`` flops
     - 34.7 / -6.4
     - 17.0 / -10.5
     - 34.7 / -6.5
     - 17.0 / -10.6
   * - resets
     - setup, ``clk`` flops
     - 33.3 / -151.7
     - 16.4 / -110.2
     - 33.2 / -152.7
     - 16.4 / -110.8

The register inputs are 28 ports in the frozen database and 34 in the ECO,
whose ``cfg_wdata[15:10]`` go into flops. In the bare set every figure but
the resets' agrees within 0.6 ps at both corners and in both databases, and
so does every figure of the slew set but the resets' and those of the long
tile address wires below.

Every register input has ``cfg_clk`` figures only and every tile and line
figure is on ``clk``, in both sessions, so no port path crosses between the
clocks. The exceptions between ``clk`` and ``cfg_clk``, which the models leave
out because they have ``-to``, therefore touch no port arc. The scan ports
have no figures on either side, because case analysis holds ``scan_en``,
``scan_mode`` and ``scan_in`` at 0 and the models give ``scan_out`` no timing
group.

The models' checks already hold the block's 5% derate, while their delay
arcs take it from the session. A model session without the derate commands
gave the same setup at ``tile_valid`` (145.8 ps) and a clock-to-output at
``tile_ready`` 5% lower (495.4 against 520.2 ps). The register files' derate
names nothing in the model session, which changes nothing
at the ports, since no port path passes a register file.

Differences beyond 1 ps
-----------------------

================= ============================ ============ ===================================
set               ports and figure             model-block  cause
================= ============================ ============ ===================================
all               resets, setup, ``clk``       -124 to -186 capture latency inside the model's
                                                            check
all               resets, setup, ``cfg_clk``   -26 to -46   as above
full              every ``clk`` figure         -2.2 to +2.5 driving cell of ``clk`` on a lumped
                                                            load
slew              ``tile_addr`` setup          -1.1 to -2.4 input slew tables at long wires
================= ============================ ============ ===================================

All three are listed in ``flow/models.mk`` with a bound a little above the
largest figure (190, 50, 3 and 3 ps), and no fix was applied.

**Reset inputs.** The block bounds the wire from ``rst_n`` and ``cfg_rst_n``
to the first synchronizer flop with ``set_max_delay 900
-ignore_clock_latency``, so it checks data delay plus library setup against
900 ps. The model writes a ``setup_rising`` check on the pin against the
flop's clock pin, with the capture latency taken off, so the same bound reads
the wire shorter by that latency (SS, full set)::

  block  figure rst_n setup rise max_delay/clk 33.268 865.485 u_rst_sync.stage1$_DFF_P_/D
  model  figure rst_n setup rise max_delay/clk -151.679 1050.425 u_block/rst_n

The model's value is the first point of its table (-148.0 ps rise on
``rst_n`` against ``clk`` at SS, without drivers). A model written from
constraints whose reset bound lacks ``-ignore_clock_latency`` was the same
file but for its header, so no form of the bound moves these arcs. A
``set_false_path -setup`` from the reset inputs in the models' constraints
removes the three arcs. The block's own slack on these wires is 864 ps at SS,
and the integration notes ask for no timing on the reset pins beyond the
pulse width, so the chip must not apply the block's reset bound to the
models.

**Driving cell of clk.** With the committed drivers, the ``clk`` port's
``BUFx4_ASAP7_75t_L`` drives the routed port net in the block and the model's
lumped pin capacitance in the model session (10.125 fF both)::

  block  10.125   40.999   14.178   14.178 ^ clk (in)
         43.805    5.992   20.171 ^ clkbuf_0_clk/A (BUFx24_ASAP7_75t_SL)
  model  10.125   37.496   16.401   16.401 ^ clk (in)

From the pin on, the model's arc to ``tile_ready`` (535.9 ps) is within
0.2 ps of the block's path from the port (536.2 ps), so the 2.2 ps is the
driver's delay alone. Every ``clk`` figure moves with it: setup reads up to
2.2 ps low and the minimum clock-to-output up to 1.5 ps high, both
optimistic, and hold and the maximum clock-to-output up to 2.5 ps high. The
``cfg_clk`` figures move 0.8 ps at most. The bare and slew sets show none of
it.

**Long tile address wires.** At a 40 ps transition on every input, 17
``tile_addr`` ports at SS and 18 at FF read setup 1.1 to 2.4 ps low, all of
them pins of 6.3 to 11.2 fF. Pins under 1 fF agree within 0.05 ps. At
``tile_addr[7]`` (rising edge, SS) the table point at 40 ps clock and 40 ps
data transition is -44.41 ps, the first point plus the two one-dimensional
offsets (-44.76 + 8.40 - 8.04), and the block gives -42.01 ps. With the clock
transition alone both give -52.80 ps, and with the data transition alone the
model gives -36.36 ps and the block -33.96 ps, so the models' data slew
sweep undercounts the slowing of a slow edge along a long input wire. Hold at
those ports agrees within 0.01 ps.

Bad inputs
----------

Each of these runs failed, the first two through the make target and the
others through ``flow/compare_models.py compare`` on copies in
``build/models-compare/bad``:

.. list-table::
   :header-rows: 1
   :widths: 34 6 60

   * - input
     - exit
     - what the script printed
   * - SS model with the ``tile_valid`` setup rise table raised 3 ps
     - 2
     - ``FAIL tile_valid setup rise clk: model 131.8 ps, block 128.7 ps,
       difference +3.1 ps`` (bare and slew sets)
   * - views without the FF model
     - 2
     - ``compare-models: .../nautical_cc_ff.lib is missing``
   * - model figures with a cut figure line
     - 1
     - ``unparsed line: figure tile_valid setup rise clk 145.8``
   * - model figures without their end line
     - 1
     - ``has no end line, so the session did not finish``
   * - SDC with the reset group naming ``rst_b``
     - 1
     - ``FAIL port group reset_inputs has no ports``

The full set passed the raised table, because the listed 3 ps of the clock
driver covers it there. An error of a few ps in a model's table is caught by
the bare and slew sets only.

Not checked
-----------

* The TT models and the shift mode.
* Table points other than 0 and 40 ps of input and clock transition and
  those that the driving cells give, and output loads other than 10 fF.
* The models' pulse width, minimum period and clock tree path arcs.
* Input pin capacitance, other than through the driving cell of ``clk``.
