=================================================
021 and 022: hold repair, routed timing, release
=================================================

Run 020 passed sign-off, but the project's cells check read 65.004% of the core
in the final layout against its 65% limit, and hold at the fast corner had
1.2 ps to spare. The placement is that of run 020 in every run here (placed
design 13,784 um\ :sup:`2`, 64.0% to 64.2% in each region); only the stages
from the tree repair on changed. Clock figures come from ``make clocks`` on the
routed ``final.def``, with sign-off's extraction.

Where the area went
===================

Between placement and the final layout, run 020 added 204 um\ :sup:`2`: 104 in
796 clock tree buffers, 104 in hold cells, and the rest in divider, macro clock
and ECO cells. Its hold cells were 1,126 BUFx2 and BUFx4 cells (the 820 that
the README gave before counted only those whose name carries no unit path).
The platform's bar on cells named ``*xp*`` also bars the kit's hold delay cells
HB1xp67 to HB4xp67. At the fast corner HB4xp67 takes 36 ps in the area of a
BUFx4 (0.102 um\ :sup:`2`), and a BUFx2 15 ps in 0.073 um\ :sup:`2`.

Trial a: hold delay cells (run 021)
===================================

The hold repair of the tree, global route and ECO stages may now use the four
RVT hold cells, which stay barred to every other step. The final layout used
7,905 um\ :sup:`2` of cells and taps, 64.80% of the core. Sign-off's slack
check failed hold at FF::

   fail hold/func/FF: -0.004028 ns (at least 0), u_banks/g_tile[2].u_tile/u_rmw_bank0.write_data[32]$_SDFF_PP0_/QN
        to u_banks/g_tile[2].u_tile/u_rmw_bank0.u_regfile.u_macro/wdata_in[32]; 20 of 25289 endpoints miss

The flow's own report had put the worst fast-corner hold of clk_half at
+1.3 ps. Timing the same database in the router's session found two faults in
the flow, each a cause of the misjudged fast-corner hold listed since run 016:

* The extraction of the routed stages never reached the timer: the router
  times on wires estimated from the placement until the extraction comes in
  through a SPEF file. The ECO stage had repaired, and the routed reports had
  read, those estimates. In a session of its own, the end above read -0.34 ps
  on the extracted wires and -9.52 ps on wires estimated from the placement.
* The fast corner read both of the kit's Liberty files of the RVT simple
  gates (dated 211120 and 250407), so the later one gave their delays, where
  the platform's lists and sign-off read the first.

With the extraction read, the ECO found 525 ends under its 8 ps margin and
mended 4, with the warning that the rows had no room for more hold cells,
though the regions stood at 64%. With the cells taken out of their regions,
the same repair put 1,893 cells on those ends (+0.8% of area). The repair pads
every end that it can reach beyond the margin unless told to keep nothing in
hand at ends that already meet it; so told, it put 147 cells on the 139 ends
under a 4 ps margin, where it had put 1,415.

Trial b: all four changes at 8 ps (run 021)
===========================================

The routed stages read their extraction through a SPEF file, the fast corner
reads one Liberty file of each group, hold repair runs with the cells out of
their regions and pads only the ends that miss its margin, and the hold cells
are free to it. The ECO then met its 8 ps margin at every end (8.1 ps), and
sign-off read 6.6 ps: the two timers now differ by 1.5 ps. Utilization 64.97%
(13,980 um\ :sup:`2`), 1,157 hold cells; slack, electrical, clocks and routing
passed at sign-off.

Trial c: margin 5 ps (run 021)
==============================

The 8 ps margin of runs 017 to 020 covered an ECO that repaired on estimated
wires and stopped short of its margin. With the gap at 1.5 ps, the margin
returns to 5 ps. The ECO met 5.1 ps and sign-off read 3.7 ps; utilization
64.89% (13,963 um\ :sup:`2`), 851 hold cells. This is the layout of commit
202d012.

Release run (run 022)
=====================

``make signoff`` from commit 202d012 rebuilt the block from synthesis; the
final DEF is the same file as that of trial c. The whole sign-off passed with
its record check against the figures of run 020, the project's checks all
passed, and equivalence held in both modes::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CELLS utilization 64.9% of a 21519 um2 core in build/flow/final.def (cells and taps 7924 um2, macros 6039 um2), plan 62%, limit 65%
   CELLS PASS
   CLOCKS PASS
   RESET PHASE PASS 16 pulses
   SCAN SHIFT PASS 16 chains
   EQUIVALENCE PASS func
   EQUIVALENCE PASS scan

The worst setup path is still the divider flop ``sym_phase[1]`` into the scan
lockup latch after it, which borrows from the latch (0 ps). The worst hold at
FF is an accumulator macro's write address pin in tile 5 (+3.7 ps). ``make
handoff`` and ``make crossings`` passed on it.

Figures
=======

============================== ======== ======== ======== ======== ========
Figure                         020      021 a    021 b    021 c    022
============================== ======== ======== ======== ======== ========
Cells and taps, final (um2)    7,949    7,905    7,941    7,924    7,924
Utilization, final             65.004%  64.80%   64.97%   64.89%   64.89%
Hold cells in the final DEF    1,126    not read 1,157    851      851
Hold, worst at FF (ps)         +1.2     -4.0     +6.6     +3.7     +3.7
Setup, worst (ps)              0.0      0.0      0.0      0.0      0.0
Insertion clk_sym, SS (ps)     369.1    368.5    369.8    368.6    368.6
Insertion clk_half, SS (ps)    370.2    369.8    371.1    374.7    374.7
Insertion clk_qtr, SS (ps)     371.0    379.9    375.4    371.6    371.6
Skew clk_half, FF (ps)         56.3     55.3     47.0     53.1     53.1
Worst crossing class, SS (ps)  18.9     37.3     23.6     23.5     23.5
SLVT share, final netlist      8.0%     not read not read not read 9.0%
IR drop, worst rail            1.39%    not read not read not read 1.28%
============================== ======== ======== ======== ======== ========

Trial b brought the extraction to the timer by an option of the router's
extraction command; the committed flow reads it through a SPEF file, and
trial c gave the same final DEF both ways. Trial a's hold cell count was not taken before
the next trial overwrote its layout.
