signoff-11: release 3.1 runs
============================

What was run
------------

Two clean clones of 31e86c6, each with an empty build folder, ran their
targets one after another with ``SIGNOFF_ARGS=--release``, side by side at 4
threads, while DRC draws of the metal GDS ran beside them:

- clone A: ``make signoff``, then ``make signoff-eco`` and ``make
  signoff-metal`` on the same build;
- clone B: ``make signoff-lanes4``, then ``make signoff-1200`` and ``make
  signoff-tall``.

=========================== ====================================== ======== ======== ============= ======
target                      verdict                                checks   time     own checks    exit
=========================== ====================================== ======== ======== ============= ======
``make signoff``            SIGNOFF PASS ``nautical_cc``           30       3,189 s  all passed    0
``make signoff-eco``        SIGNOFF PASS ``nautical_cc_eco``       31       3,709 s  all passed    0
``make signoff-metal``      SIGNOFF PASS ``nautical_cc_metal``     31       3,108 s  all passed    0
``make signoff-lanes4``     SIGNOFF PASS ``nautical_cc_lanes4``    30       3,758 s  1 failed      2
``make signoff-1200``       SIGNOFF PASS ``nautical_cc_1200``      30       3,183 s  all passed    0
``make signoff-tall``       SIGNOFF FAIL ``nautical_cc_tall``      29 of 30 2,952 s  1 failed      2
=========================== ====================================== ======== ======== ============= ======

The netlists and routed DEFs of the two clones are byte-identical to the
working build's (*port-01*).

Two failures
------------

The floorplan check failed in the four-lane and tall runs::

   FAIL  every clock gate's test pin on scan_en (673 gates, 25 off it ['clockgate$_412', 'clockgate$_422', 'clockgate$_423'])
   FAIL  every clock gate's test pin on scan_en (610 gates, 4 off it ['clockgate$_27', 'clockgate$_28', 'clockgate$_29'])

Every one of those gates is on ``scan_en``, and the check's walk back from
the test pin missed it twice. In the four-lane derivative repair had
chained the net through 17 buffers (``rebuffer1`` to ``rebuffer152`` for
``clockgate$_412``), and the walk stopped at 16; it now follows 64 levels
(0aabe10). In the tall outline the chain holds a ``CKINVDCx16`` and an
``INVx1``, and the walk did not take the clock inverter as a buffer. It now
takes ``CKINV`` cells too and counts inverters: a test pin passes only
through buffers and an even number of inversions (7b7054d). On the placed
DEFs of the frozen, four-lane, grade and tall databases the check now
passes. It fails, as it
must, with ``clockgate$_28``'s test pin taken off the net and with
``clockgate$_27`` moved behind the single inverter.

The tall outline's ``record`` check failed on one figure::

   cell_power_mw 42.772, recorded as 43.938 (within 0.879)

The new layout draws 1.17 mW less standard-cell power than release 2.3's,
beyond the 2% that ``record`` allows. Its figures were recorded again with
``signoff run signoff/nautical_cc_tall.toml --only power,goals,record
--record`` on the working build, whose tall database is byte-identical to
the clone's (a48e0b1). The other five databases passed ``record`` against
their earlier figures, which lie within 2% of these.

Runs again
----------

========================== =========== ====================================== ======== ======== ============ ======
target                     commit      verdict                                checks   time     own checks   exit
========================== =========== ====================================== ======== ======== ============ ======
``make signoff-lanes4``    a48e0b1     SIGNOFF PASS ``nautical_cc_lanes4``    30       4,179 s  all passed   0
``make signoff-tall``      7b7054d     SIGNOFF PASS ``nautical_cc_tall``      30       3,885 s  all passed   0
========================== =========== ====================================== ======== ======== ============ ======

Each ran from a clean clone of its commit beside the other and beside CI,
which passed its 24 steps from a clean clone of 7b7054d with an empty home
folder in 1,514 s.
The figures equal those of the first runs, and the netlists and routed DEFs
match the release sums. The four-lane run's floorplan check ran with the
depth fix alone; the check of 7b7054d passes on the same placed DEF of the
working build.

Figures
-------

From the runs' reports, the own clock report and the floorplan and SLVT
checks:

================================ ========= ========= ========= ========== ============= =========
figure                           frozen    ECO       metal     four-lane  grade         tall
================================ ========= ========= ========= ========== ============= =========
setup slack, SS (ps)             +32.1     +20.2     +20.2     +32.2      +25.3 (833)   +25.6
hold slack, FF (ps)              +4.8      +4.8      +4.8      +2.7       +3.4          +4.5
scan shift setup, SS (ps)        +487.0    +310.9    +310.8    +457.5     +352.9        +316.0
standard-cell power (mW)         44.94     43.91     43.91     50.34      47.04         42.77
flops, clock tree, logic (mW)    18.8,     18.3,     18.3,     21.4,      19.5,         18.1,
                                 11.1,     10.8,     10.8,     11.2,      10.8,         9.8,
                                 15.1      14.9      14.9      17.7       16.8          14.9
power in all (mW)                119.6     117.1     117.1     127.1      126.4         116.1
static drop (%)                  1.57      1.53      1.53      1.57       1.52          1.83
synthesized cells                102,231   102,384   103,580   121,771    108,750       102,384
placed cells                     120,872   122,979   122,979   140,978    125,712       120,124
clock insertion, skew, SS (ps)   275.8,    276.2,    276.2,    285.0,     278.0,        294.1,
                                 27.1      27.3      27.3      35.2       42.2          41.7
SLVT share                       23.0%     24.3%     24.3%     24.5%      17.6%         24.6%
start utilization                53.90%,   the       the       53.82%     53.84%        53.57%
                                 54.33%    frozen's  frozen's
                                 with
                                 spares
mutants, all and control         27, 16    27, 16    27, 16    28, 17     27, 16        27, 16
coverage, lines and branches     100%,     100%,     100%,     100%,      100%,         100%,
                                 99.7%     99.7%     99.7%     99.7%      99.7%         99.7%
================================ ========= ========= ========= ========== ============= =========

The ECO changed 3,819 cells (2,963 added, 856 removed), against the bound of
5,124. The metal database's ``frozen`` check held ``ports``,
``clock_tree``, ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
the layers V4 to M9 with 0 changes. The spares' reach on the frozen
placement is 18.3 um at most (limit 20 um).

Mutants
-------

Every three-lane database has seven survivors. Six are those of release
3.0 (*mutants-01*, *mutants-02*): 12, 30, 31, 96, 99 and 105 on the frozen
RTL, numbered one higher from 96 on the patched sources. The four-lane
derivative has five, four of its release 2.1 survivors among them. One
survivor is new in every database, on the mended register code (93 on the
frozen RTL, 94 on the patched sources):

   survivor 93 (control): rtl/cc_regs.sv:51: u_rst_sync.stage2 stuck at 1 in 'req_seen <= 1'b0;', in the logic of u_regs.req_seen

With the reset taken off ``req_seen``, the flag follows the synchronized
request through the reset. Since the mend the cfg_clk side holds its request
level low while ``rst_n`` is low, and no access starts while ``rst`` is
high, so the flag is low when the clk side leaves reset with or without its
own reset, for any pulse of at least the 40 ns that the integration notes
require. No port shows it, by that reasoning, which was not proved
formally; the testbench is unchanged.

DRC
---

Each run's default draw checked 77 of the die's 384 windows (89 of 442 for
the four-lane derivative) with no marker beyond the stock rules. Five more
draws of the metal GDS on the working build, whose GDS has the same layout
(seeds 100 to 104, 868 to 1,191 s each at 3 jobs), were clean too; with the
default draw they checked 256 of its 384 windows, every one of the 8 that
the metal change touches (``runs/drc-windows/changed-nautical_cc_metal.txt``).
The lists are in ``runs/drc-windows/3.1``; ``runs/drc-07.rst`` and earlier
records describe the GDS of earlier releases.
