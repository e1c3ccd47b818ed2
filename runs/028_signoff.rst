=======================================================
Run 028: sign-off of release 2.0's layout, and its cost
=======================================================

Run 027 left sign-off failing on three items. This run mends them and
records the whole sign-off of the result. The layout is that of commit
2958063 (synthesis 36,855 cells, outline 354.94 x 58.32 um, 20,700 um2);
commits 1829edd and c374c0a build the same final DEF (compared byte for
byte).

Fixes
=====

======================================== ================================================ ===============================
Run 027 miss                             Cause found                                      Change
======================================== ================================================ ===============================
register check could not read the RTL    the bank tile's product slots and bin hold       the four arrays packed, so
                                         registers, written under one clock gate per      each bit is a plain register
                                         pass, were read as memories with several
                                         write clocks
slew: 544 pins, 5.13 ns on the gates'    an inverter pair of synthesis on ``scan_en``     the ``scan_en`` tree takes
test enables                             drove the 113 gates, outside the flow's tree;    such buffers off the port;
                                         the gate copies joined that net                  a copy takes its test enable
                                                                                          from its nearest leaf
clock slew at TT: 22 pins at 62.7 ps     the accumulator reply gate stayed in its unit's  a split gate leaves its fence
                                         fence and stood 58 um from its registers         for its cluster's
======================================== ================================================ ===============================

Each of those changes moved the placement, and then new misses came to light,
each read from the paths and mended at its cause:

* The tap staging registers (clk_qtr, in the centre) came 64.6 ps after the
  tap registers (clk_sym) at SS: the builder rooted clk_qtr's tree at its
  sinks' centroid in the west, 138 um from the mux, and fed the centre back
  over 130 um. The mux's sinks within 45 um now get a tree of their own, which
  joins the mux after the build and takes delay buffers to the mean of the
  rest: 28.8 ps for that class. A gate more than 60 um from its tree driver
  moves up the tree (none in this layout).
* clk_half came out with 65.3 ps of skew at SS, a gradient along the strip.
  With the builder's skew bound at 15 ps (20 before) it came out at 46.3 ps;
  the bound at 10 ps gave the same tree. Padding the early branches instead
  (``balanced_clocks``) took it to 118 ps and was dropped.
* Sign-off then read 393 ps of slew (limit 320) at 127 enable pins of gate
  copies, one enable net per gate along the strip, which the estimate at
  global routing passed. After the trees, each gate and its copies get an
  enable buffer for each cluster of four (242 buffers), and the enable nets
  are repaired once more. Placed before the trees, the same buffers moved the
  placement enough for 80 ps of clk_half skew.
* clk_half came out at 360.4 ps, 0.6 ps under the 361 ps floor, and aims at
  372 ps on the estimate; on the second placement clk_qtr stopped one root
  buffer short (356.6 ps) and aims at 378 ps, which leaves the release
  layout's clk_qtr as it was.

The hand-off check failed in run 027 on the shift models' port budgets, 2.0
to 2.4 ps from the block's. The block's port delays count from a reference
register that the router picks near the clock's mean, while the standalone
constraints added the mean itself; they now add that register's own arrival,
and every port agrees within 0.01 ps in both modes and corners.

Sign-off
========

The whole run with ``--record`` (``build/so_record``)::

   SIGNOFF PASS tqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.050476 hold_slack_ns=0.003938 power_mw=93.981 die_area_um2=20700

The run with the release bars on the same layout (``--release``,
``build/so_release``, a run of its own)::

   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +50.5 ps at SS (+33.4 in run 027, +29.9 in release 1.3) and hold
+3.9 ps at FF (+2.6, +3.8). Static IR drop is 1.21% (VDD) and 1.14% (VSS).

Power on the workload is 93.98 mW, of which the macros take 80.02 mW (the
kit's Liberty, an estimate). Logic power is 13.96 mW, over the 13.7 mW goal
of release 2.0 (13.50 mW in run 027, 17.14 mW in release 1.3): clock
5.56 mW (5.09 in run 027), sequential 5.93 mW (5.98), combinational 2.47 mW
(2.43), leakage 3.15 mW (3.14). The whole rise is in the clock group: the
clock tree cells grew from 112.7 to 137.5 um2 under the tighter skew bound,
the local clk_qtr tree and its delay buffers, and one more root buffer of
clk_half. Which of these costs most was not measured; each measure takes a
whole power run.

Project checks on the same layout
=================================

* ``make clocks``: insertion at SS 374.3 / 385.9 / 394.0 / 377.3 / 369.7 ps
  (clk_sym, clk_half, clk_qtr, clk_smp, clk_fab); skew 45.7 / 46.3 / 25.3 /
  8.5 / 9.1 ps at SS and 7.1 / 40.7 / 19.5 / 6.4 / 12.2 ps at FF.
* ``make crossings``: 30.4 ps at SS, 20.9 ps at FF over 244 pairs.
* Second placement (``PLACE_SEED=2``, same commit): insertion 376.5 / 379.9 /
  378.1 / 368.2 / 367.7 ps, skew at most 51.2 ps (SS) and 49.9 ps (FF),
  crossings 14.2 / 14.8 ps.
* Scan shift through all 16 chains of the final netlist, the 16 resets at
  zero delay and on the routed netlist at SS and FF (no timing-check
  violation outside the asynchronous first stages), four-state outputs and
  the bad cases of every check: passed.
* ``make cells``: SLVT 9.4% of 43,492 cells; final utilization 66.0%, over the
  65% limit and the 63.5% goal (run 027: 65.6%).
* ``make equivalence``: no answer within 270 s in the func and scan jobs. A
  job with registers paired by name found 13,867 registers without a partner
  and was stopped; it is not kept.

Area
====

Cell area of the final layout by class (um2), read from the final DEF:

========================= ============ ============ ============
Class                     Release 1.3  Run 027      Run 028
========================= ============ ============ ============
scan flops                4,376.5      4,384.6      4,385.4
logic                     2,390.3      1,883.6      1,885.0
inverters                 536.5        467.0        455.1
buffers                   230.6        222.6        279.5
port buffers and ties     92.8         43.0         41.2
clock gates and copies    none         159.2        158.5
clock tree                108.4        112.7        137.5
hold cells                51.0         149.9        160.1
taps                      120.2        118.1        118.1
final utilization         64.82%       65.6%        66.0%
========================= ============ ============ ============

The buffers grew by the 242 enable buffers of the gate copies (25 um2) and
the ``scan_en`` leaves that the gates' test enables now need. Most of the
1,671 repair buffers stand on long nets behind QN inverters: on the first
placement of this run, 753 nets from INVx1 took such buffers, 387 of them
carrying the window statistics 130 um west to the register file's read
multiplexer. On the first routed layout of this run, 986 of its 2,555 hold
cells sat on scan inputs where a chain passes between clusters of different
gates, and about 1,000 on the accumulator macros' inputs; the release layout
was not counted so. Neither cause was changed in this run.
