====================================================================
Run 030: end taps, finer macro clock padding, equivalence of the copies
====================================================================

Run 029 signed off release 2.0's layout but missed two targets: the final
utilization was 65.3% against the 65% limit (and the 63.5% goal), and the
project's equivalence check gave no answer within its budget. This run reads
the causes on run 029's layout, changes the flow at two of them and the
equivalence job at the third, and records the whole sign-off of the result.
The netlist (synthesis 36,855 cells), the outline (354.94 x 58.32 um,
20,700 um2), the floorplan and the placement are run 029's: the placed DEF of
this run equals run 029's byte for byte. The layout is that of commit 275cc8f; commit 398cf4a restructures the padding
code, and the flow at it builds the same final DEF byte for byte.

Causes read on run 029's layout
===============================

* Taps: 4,023, of which 3,398 are the end taps that the tap command puts at
  both ends of every row and of every cut beside a macro (99 um2 of the
  117 um2 of taps). The taps inside the rows stand 50 um apart in each row,
  every other row offset by 25 um, and most end taps stand in the 1,506
  channel rows between the macros, which are 6 to 9 um long and hold no other
  tap. An end tap is needed only where no other tap of its row lies within
  reach of its end.
* Hold cells: 1,145. Traced forward, 395 stood on pins of the accumulator
  macros, 345 on the symbol tap's input registers behind ``sym_data`` (the
  0 ps minimum input delay at the mean clk_sym arrival) and 70 on the store.
  The accumulator macros' clock padding, in BUFx4 steps of 21 ps, landed the
  macros 5 to 25 ps ahead of clk_half's registers; those that landed late took
  most of the hold cells on their write data, and the earliest one set
  clk_half's skew (57.5 ps at SS).
* Equivalence: the diagnosis of both jobs named 407 registers of the layout
  without a partner, the 405 clock gate copies of the tree stage and the two
  lockup latches. With the copies merged into their gates in a copy of the
  netlist, both jobs passed in about 12 s.

Changes
=======

======================================== ===============================================
Change                                   Effect
======================================== ===============================================
end taps leave before the fill where a   1,703 taps (50 um2) out, placement and trees
tap of their own row lies within 25 um   unchanged; every site keeps a tap of its own
of their end, and in a channel row the   row within 25 um; sign-off's tap check passes
east one of the two                      (kit: 30 um)
macro clock padding finishes with BUFx2  every accumulator macro within 6 ps of its aim;
steps (15 ps), with a lead of 20 ps      hold cells 1,145 to 823 (on the accumulator
                                         macros 395 to 109); clk_half skew 57.5 to
                                         55.2 ps at SS
a macro more than 10 ps after its aim    not used on this placement (the latest macro
before padding first hangs one level     stood 3.3 ps after its aim); used once on the
higher, at most two                      second placement
the equivalence job merges each gate     both jobs pass, on run 029's final netlist and
copy into its gate, where a script finds on this one
the copy's clock, enable and test
enable on the gate's nets through
buffers alone
======================================== ===============================================

Trials that were not kept, each a whole layout from synthesis on, with its
final utilization from the final DEF. A blank was not read.

================================================== ======= ========= ============
Trial                                              Hold    Final     clk_half skew
                                                   cells   util.     SS / FF (ps)
================================================== ======= ========= ============
run 029 (BUFx4 padding, lead 15 ps)                1,145   65.31%    57.5 / 57.8
no port buffers                                    1,584   65.21%
port buffers on ``tap_*`` only                     1,209   65.19%
BUFx2 finish, lead 15 ps                           1,005   65.26%    55.7 / 54.2
and end taps taken out at the floorplan            1,474   65.22%
the same with a lead of 20 ps                      1,442   65.19%
end taps at the floorplan, late macros hung higher 1,255   65.15%    62.4 / 56.0
the same with a lead of 20 ps                      1,162   65.12%    66.7 / 60.2
BUFx2 finish, lead 15 ps, end taps before the fill 1,005   65.02%    55.7 / 54.2
================================================== ======= ========= ============

Without port buffers the tap outputs took 257 hold cells, and sign-off's
electrical check asks for a buffer on every digital port, so the port buffers
stay. Taken out at the floorplan, the end taps freed sites that changed the
placement: the tree came out shallower in the east, eight accumulator macros
stood 2 to 24 ps after their aim before any padding and took 768 hold cells,
and with them hung higher the registers themselves spread over 62.4 ps of
clk_half skew. Taken out before the fill, they leave the placement and the
trees as they were.

Sign-off
========

The whole run with ``--record`` (``build/so_record``)::

   SIGNOFF PASS tqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.062832 hold_slack_ns=0.002344 power_mw=93.686 die_area_um2=20700

The run with the release bars on the same layout (``--release``,
``build/so_release``, a run of its own)::

   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``),
and the mutants check left the same three survivors as the recorded run.

Setup is +62.8 ps at SS (+63.7 in run 029), on the divider's delay chain into
the second lockup latch, and hold +2.3 ps at FF (+3.0), on the read address
of an accumulator macro in tile 1, which now leads its registers by 20 ps in
place of 15. Static IR drop is 1.41% (VDD) and 1.39% (VSS). Sign-off's tap
check finds every cell within 24.84 um of a tap (30 um allowed), and its
utilisation figure is 64.952%. The routed wire is 423 mm (424 in run 029).

Power on the workload is 93.69 mW, of which the macros take 80.03 mW (the
kit's Liberty, an estimate). Logic power is 13.657 mW: clock 5.51 mW (5.53 in
run 029), sequential 5.92 mW (5.92), combinational 2.23 mW (2.26), leakage
3.10 mW (3.10). It meets the 13.7 mW goal of release 2.0 by 43 uW (run 029:
1 uW).

The mutants check left three survivors within its bars: the reset of
``acc_rd_valid`` and the term of a tile's read data gate enable, as in run
029, and the read enable of one accumulator bank held at 1, which run 029's
check did not list; the ``window_filled`` mutant that run 029 listed was
proven equivalent. The RTL and the bench are those of run 029. The
verification document gives the reasons why no port shows them.

Project checks on the same layout
=================================

* ``make clocks``: insertion at SS 371.5 / 374.9 / 369.9 / 370.4 / 387.0 ps
  (clk_sym, clk_half, clk_qtr, clk_smp, clk_fab); skew 46.8 / 55.2 / 28.8 /
  3.2 / 6.5 ps at SS and 8.4 / 55.1 / 19.9 / 2.9 / 8.3 ps at FF. clk_half's
  earliest pin is an accumulator macro's read clock (347.4 ps at SS), its
  latest a write data register of tile 5 (402.6 ps).
* ``make crossings``: 15.3 ps at SS, 14.2 ps at FF over 244 pairs.
* Second placement (``PLACE_SEED=2``, same flow): insertion 373.3 / 377.8 /
  378.1 / 387.9 / 368.1 ps, skew at most 49.1 ps (SS) and 41.5 ps (FF),
  crossings 18.4 / 9.5 ps. One macro (tile 5, bank 0) stood more than 10 ps
  after its aim and hung one level higher.
* Scan shift through all 16 chains of the final netlist, the 16 resets at
  zero delay and on the routed netlist at SS and FF, four-state outputs:
  passed.
* ``make cells``: SLVT 9.0% of 41,272 cells; final utilization 64.95%
  (7,406.0 um2 of cells and taps and 6,039 um2 of macros in the 20,700 um2
  core), within the 65% limit, over the 63.5% goal.
* ``make equivalence``: func and scan passed, after the merge of the 405 gate
  copies of 109 gates (``GATE COPIES``), and ``make gate-copies`` refuses its
  bad case.
* ``make handoff``: every view written (595 s) and the hand-off check passed (52 items).
  The south pins did not move, and the sampler LEF written again equals the
  committed one.

Area
====

Cell area of the final layout by class (um2), read from the final DEF, as in
run 029.

========================= ============ ============ ============
Class                     Run 029      Run 030      Change
========================= ============ ============ ============
scan flops                4,386.5      4,386.5      0
logic                     1,886.7      1,886.7      0
inverters                 450.9        450.9        0
buffers                   213.7        211.9        -1.8
port buffers and ties     37.8         38.1         +0.3
clock gates and copies    158.5        158.5        0
clock tree                143.3        142.9        -0.4
hold cells                85.9         62.9         -23.0
taps                      117.3        67.7         -49.6
cells and taps            7,480.7      7,406.0      -74.7
final utilization         65.31%       64.95%
========================= ============ ============ ============

The start stays at 62.1%. The 63.5% goal would take another 300 um2; the
layout's own additions after the start are now the gate copies (124 um2),
the clock trees (143 um2), the hold cells (63 um2) and the repair and enable
buffers (212 um2), and the scan flops' growth over the plain flops of
synthesis is counted in the start.
