===================================================================
Run 029: hold cells, repair buffers and clock power recovered
===================================================================

Run 028 signed off release 2.0's layout but missed two targets: logic power
on the workload was 13.96 mW against the 13.7 mW goal, and the final
utilization 66.0% against the 65% limit and the 63.5% goal. This run reads
where the layout spent its area and power after placement, changes the flow
at three causes, and records the whole sign-off of the result. The netlist
is run 028's (synthesis 36,855 cells) and the outline is unchanged
(354.94 x 58.32 um, 20,700 um2). The layout is that of commit 62e3b01.

Causes read on run 028's layout
===============================

The flow rebuilt run 028's final DEF byte for byte on this machine before
any change, and its power run gave the same 93.98 mW.

* Hold cells: 2,181. Traced forward to the pins that they serve, 1,010 stood
  on the write data of the accumulator macros, 215 on their addresses,
  about 425 on scan inputs and 382 on data inputs of flops. At FF the macros'
  clock came 7 ps after the registers that feed them, through the macro clock
  buffer two tree levels up, and the macros' hold is 50 ps.
* Scan chains: sorted by x across the height of each stretch, 7,364 of the
  11,436 chain links passed from one leaf net of the tree to another, and the
  scan inputs took 48 mm of wire.
* Repair buffers: of 1,671 slew repair buffers, 555 stood behind the window
  unit's flops and 153 behind the tap registers, on the 632 bits that the
  register file's read multiplexer read 130 um away in the west region.
* Power by instance (sign-off's power run, per-instance table): the leaf
  clock buffers (246 BUFx12f) took 2.21 mW, all clock buffers 4.53 mW, the
  hold cells 0.47 mW and the flops 5.9 mW of the 13.96 mW of logic power.

Changes
=======

======================================== ===============================================
Change                                   Effect, measured on trial layouts of this run
======================================== ===============================================
chains ordered again leaf by leaf once   links between leaves 7,857 to 869, scan input
the trees stand (fixed members: lockup   wire 48 to 26 mm, hold cells 2,181 to 1,808
latches, divider and falling-edge flops,
the flop ahead of each, the last flop)
accumulator macros' clock hung one       hold cells on the macros' data pins 1,010 to
level higher, then padded with delay     365; clk_half skew 57.5 ps at SS
buffers to 15 ps before the mean of
clk_half's registers
register file placed in the centre       repair buffers 1,672 to 1,252, logic power
                                         13.88 to 13.70 mW, final utilization 65.6%
                                         to 65.3%
======================================== ===============================================

Trials that were not kept, each a whole layout from the same placement
inputs:

====================================================== ======== ========= ====== ============
Trial                                                  Hold     Final     Logic  clk_half skew
                                                       cells    util.     (mW)   SS / FF (ps)
====================================================== ======== ========= ====== ============
run 028 rebuilt                                        2,181    66.0%     13.96  46.3 / 40.7
macros one level higher, no padding                    1,211    65.6%            not read
the same with the chains reordered                     804      65.4%     13.83  60.0 / 54.8
and BUFx8 leaf buffers                                 620      65.2%     13.33  86.8 / 78.5
macros two levels higher, all macros                   1,176    not read         not read
macros' clock buffer BUFx16f                           1,806    not read         not read
macros one level higher, one delay buffer each         1,905    65.8%            43.7 / 41.9
macros one level higher, BUFx6f clock buffer           812      65.4%            58.3 / 55.6
one level higher, BUFx8 leaves, register file centre   584      65.0%            72.7 / 59.4
ICGx2 for gates and copies (with BUFx8 leaves)         999      65.4%            54.2 / 48.0
register file in the centre, no padding                636      65.1%            81.2 / 71.7
the same with a BUFx6f clock buffer for the macros     721      65.2%            83.5 / 76.2
and BUFx10 leaf buffers                                640      65.0%            85.4 / 72.6
padding as kept, register file in the west             1,140    65.6%     13.88  42.1 / 40.7
padding as kept, lead 10 ps                            1,206    65.3%            57.2 / 54.9
padding as kept, BUFx10 leaf buffers                   1,261    65.3%            58.7 / 50.6
====================================================== ======== ========= ====== ============

Logic power is sign-off's power less its macro power, from a power run of
its own; a blank was not measured. The macros hung higher without padding
came 20 to 60 ps ahead of clk_half's registers, more in the western tiles, and
broke the 60 ps skew. BUFx8 leaf buffers took 0.5 mW of clock power off but
spread the registers themselves over 65 ps. The trial with two levels for all
macros moved the clk_sym tree, and the tap outputs then missed setup at the
flow's estimate (-3.4 ps); the history ring and the store keep two levels. The
BUFx6f trial passed the clock checks but ended at -0.0 ps of setup on the tap
outputs at the flow's estimate. BUFx10 leaf buffers with the padding left
clk_half's insertion at 362.0 ps, a picosecond over its floor. Skew that is
not read belongs to trials that were dropped on setup or hold cells first.

Sign-off
========

The whole run with ``--record`` (``build/so_record``)::

   SIGNOFF PASS tqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.063654 hold_slack_ns=0.003048 power_mw=93.727 die_area_um2=20700

The run with the release bars on the same layout (``--release``,
``build/so_release``, a run of its own)::

   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup is +63.7 ps at SS (+50.5 in run 028, +29.9 in release 1.3), on the
divider's delay chain into the second lockup latch, and hold +3.0 ps at FF
(+3.9, +3.8), on an accumulator macro's write data pin in tile 2. Static IR
drop is 1.43% (VDD) and 1.39% (VSS). The routed wire fell from 500 to 424 mm.

Power on the workload is 93.73 mW, of which the macros take 80.03 mW (the
kit's Liberty, an estimate). Logic power is 13.699 mW: clock 5.53 mW (5.56 in
run 028), sequential 5.92 mW (5.93), combinational 2.26 mW (2.47), leakage
3.10 mW (3.15). It meets the 13.7 mW goal of release 2.0 by 1 uW, which is
no margin: a change of the layout can take it over again.

Project checks on the same layout
=================================

* ``make clocks``: insertion at SS 372.1 / 377.2 / 367.4 / 370.2 / 387.2 ps
  (clk_sym, clk_half, clk_qtr, clk_smp, clk_fab); skew 47.0 / 57.5 / 26.9 /
  3.5 / 5.2 ps at SS and 8.7 / 57.8 / 17.6 / 3.1 / 8.5 ps at FF. clk_half's
  earliest pin is an accumulator macro's read clock (348.2 ps at SS).
* ``make crossings``: 19.1 ps at SS, 14.5 ps at FF over 244 pairs.
* Second placement (``PLACE_SEED=2``, same flow): insertion 373.3 / 378.7 /
  378.7 / 388.0 / 368.4 ps, skew at most 49.3 ps (SS) and 39.8 ps (FF),
  crossings 18.8 / 11.5 ps.
* Scan shift through all 16 chains of the final netlist, the 16 resets at
  zero delay and on the routed netlist at SS and FF, four-state outputs:
  passed.
* ``make cells``: SLVT 8.9% of 41,615 cells; final utilization 65.3%, over
  the 65% limit and the 63.5% goal.
* ``make equivalence``: no answer within 270 s in the func and scan jobs. The
  func job was run again outside the project with the three resets named
  (held 64 cycles), then also with gates read as enables and unset registers
  chosen after the reset: still no answer within 270 s. Its diagnosis names
  407 registers of the layout without a partner, the 405 gate copies and the
  two lockup latches. Those trial jobs are not kept.
* ``make handoff``: every view written and the hand-off check passed. The
  sampler LEF was written again for the moved south pins.

Area
====

Cell area of the final layout by class (um2), read from the final DEF. This
run's reading counts the macro clock buffers and the root delay buffers of
the trees as clock tree; run 028's layout, rebuilt, is read the same way.

========================= ============ ============ ============
Class                     Run 028      Run 029      Change
========================= ============ ============ ============
scan flops                4,385.4      4,386.5      +1.1
logic                     1,885.0      1,886.7      +1.7
inverters                 455.7        450.9        -4.8
buffers                   270.7        213.7        -57.0
port buffers and ties     41.3         37.8         -3.5
clock gates and copies    158.5        158.5        0
clock tree                145.7        143.3        -2.4
hold cells                160.1        85.9         -74.2
taps                      118.1        117.3        -0.8
cells and taps            7,620.7      7,480.7      -140.0
final utilization         66.0%        65.3%
========================= ============ ============ ============

The start stays at 62.1%. Of the 3.2% of the core that the layout adds after
it, the clock gates' copies (124 um2), the clock trees (143 um2), the hold
cells (86 um2) and the repair and enable buffers (214 um2) are the most.
