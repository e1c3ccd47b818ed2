===========================================================
023 and 024: the divider's latch, the clk_half trunk, seeds
===========================================================

Release 1.1 (run 022) read a worst setup slack of 0 ps and a clk_half skew of
53.1 ps at FF against 46.6 ps at SS. Trials 023a to 023f start from the
netlist of run 022; 023a to 023e share its placement (seed 1), and 023f is a
second placement of the same netlist. Clock figures come from ``make clocks``
on the routed ``final.def`` with sign-off's extraction; insertion delays are
the mean arrival at the registers, skews include the macros' clock pins.

The 0 ps setup figure
=====================

The worst setup path of run 022 ran from the divider flop ``sym_phase[1]``
into the scan lockup latch ``scan_lockup_2`` behind it. Both hang on the same
root buffer of clk_sym, so the latch opens 338.8 ps after the flop launches.
The latch's data came through the 14 buffers that delay the divider outputs for
the logic clocked one insertion delay later::

   0.4521 v divider_data19334/Y (BUFx4_ASAP7_75t_SL)
   0.4541 v scan_lockup_2/D (DLLx1_ASAP7_75t_R)
   0.0959   time borrowed from endpoint
   0.0000   slack (MET)

The clock stage now keeps the latch off that chain and gives it one buffer of
its own beside the divider. Placed where the insertion put it, beside the
latch 38 um away, that buffer's wire loaded the divider output, which is the
clk_qtr clock path, and made clk_qtr 9.6 ps later (trial 023a). With the
buffer beside the divider no path ends at a latch among the five worst of any
clock, and the worst setup slack is 66.6 ps (trial 023d, sign-off's slack check).

What sets the clk_half skew
===========================

Run 022's clk_half sinks, flops and macros, grouped by position along the
strip (late arrivals, with the 5% derate, at SS and FF, ps):

=================== ========= ========= =========
Sinks               x (um)    SS mean   FF mean
=================== ========= ========= =========
tiles 0, 1          40-120    382       242
tiles 2, 3          120-200   403       261
tiles 4, 5          200-280   406       273
tiles 6, 7          280-360   410       279
=================== ========= ========= =========

The earliest pin at both corners was an accumulator macro's read clock in tile
0 (hung one tree level above its neighbours' leaves on purpose), the latest a
flop in tile 7. The east end ran 28 ps behind the west end at SS and 37 ps at
FF. The paths of those two sinks part at the tree's root buffer, which the
tree builder had placed at x = 83 um, beside its west branch and 159 um from
its east branch. Below that point the east path carried 65 ps of wire delay
and 146 ps of cells, the west path 10 ps of wire and 160 ps of cells. The
wire delay is the same at both corners and the cells take two thirds of their
SS delay at FF, so a tree balanced at SS leaves the east end late at FF.

Trials
======

Each trial changed one thing against the one before it, unless it says so.

a. The root buffers of the divided trees moved to the middle of their loads
   (clk_half: to x = 163 um). The builder had balanced its west branch for the
   old root, and the west was now 20 to 40 ps late: clk_half skew 73.6 ps at
   SS, which fails. Taken back.
b. As a, then the router's own tree repair (``repair_clock_tree`` by skew) on
   the standing trees: it changed no cell ("This round changed 0 clock cells
   and connections"), so the layout equals a. Taken back.
c. The root nets (from each tree's driver to its first branch buffers) take
   the builder's non-default rule of double spacing, at the builder's root,
   with the old aims. The 159 um trunk loses part of its coupling: clk_half
   skew 42.7 ps at SS and 49.1 ps at FF. The divided trees came out 5.2 ps
   (clk_half) and 9.7 ps (clk_qtr) above their estimate, where run 022 had
   17.2 and 13.7 ps, so clk_half read 362.6 ps, 1.6 ps inside its tolerance.
d. As c, with the latch buffer beside the divider and the aims of the divided
   trees raised to 375 and 370 ps. clk_half takes two root buffers and clk_qtr
   one. This is the flow of the release.
e. As d, with the rule on the upper half of the tree levels: clk_half skew
   44.3 ps at SS and 50.5 ps at FF, no better than d. Not kept.
f. As d, with the placer's seed 2 (``PLACE_SEED=2``): a second placement of
   the same netlist. The builder made another tree (399 leaves for clk_half
   where d has 615), and the root padding set each divided clock again.

==================================== ========== ========= ========= ========= ========= =========
Figure                               022        023a      023c      023d      023e      023f
==================================== ========== ========= ========= ========= ========= =========
Insertion clk_sym, SS (ps)           368.6      368.2     369.2     369.6     not read  380.3
Insertion clk_half, SS (ps)          374.7      361.6     362.6     385.8     385.4     380.5
Insertion clk_qtr, SS (ps)           371.6      381.9     377.1     386.1     379.2     384.6
Insertion clk_smp, SS (ps)           372.4      372.4     372.7     372.8     not read  379.2
Insertion clk_fab, SS (ps)           372.5      373.2     372.6     373.5     not read  380.6
Skew clk_half, SS / FF (ps)          46.6/53.1  73.6/48.2 42.7/49.1 41.3/48.2 44.3/50.5 51.0/35.1
Skew clk_qtr, SS / FF (ps)           25.9/24.4  24.4/22.5 29.9/28.1 27.5/25.6 21.1/19.6 28.2/27.7
Crossing skew, SS / FF (ps)          23.5/28.8  37.9/31.2 30.8/31.2 37.8/38.3 24.6/28.6 27.0/20.1
Root buffers clk_half / clk_qtr      1/0        2/0       1/0       2/1       2/1       1/1
Cells and taps, final (um2)          7,924      not read  not read  7,920     not read  7,900
Clocks check                         pass       fail      pass      pass      pass      pass
==================================== ========== ========= ========= ========= ========= =========

Trial 023d passed
sign-off's slack, electrical and clocks checks (setup +66.6 ps, hold +3.7 ps
at FF).

What is left
============

The macros' read clocks stand one tree level ahead of their neighbours on
purpose, and set the early end of the clk_half skew at both corners. The tiles
east of the root still carry more wire than those west of it, so the clk_half
skew at FF stays near 48 ps (trial 023d), 5 ps below run 022. Each divided
tree now starts below its aim by 10 to 35 ps before its root is padded
(clk_half 339.8 and 358.8 ps, clk_qtr 356.8 and 360.2 ps on the two
placements), so the flow sets its insertion delay to within half a root
buffer (about 9 ps) of the aim.

Release run (run 024)
=====================

``make signoff`` at commit aeee1a7 rebuilt the block from synthesis. The
synthesized netlist and the final DEF came out byte for byte those of trial
023d. Global routing left no edge over its real capacity, and the router's
report after the ECO stage holds no violation. The whole sign-off passed every
check but ``record``, which had recorded the setup figure of 0 ps::

   fail setup_slack_ns: 0.066642, recorded as 0 (within 0.0136)

The figures were recorded again in a run of their own, and the release run
followed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on the final layout: reset phase on the
synthesized netlist and on the routed netlist with SDF at SS and FF (16 of 16
pulses each), four states, scan shift through the 16 chains, clocks, crossings
(37.8 ps at SS, 38.3 ps at FF), cells (64.87%, SLVT 10.4%), random start,
equivalence in both modes, every bad case of the checks, and the hand-off
(every port of the four standalone constraint files within 0.71 ps of the
block, and its seven bad cases refused). The hand-off took 11 minutes.
