=====================================================
015 to 020: macro pin edges, the whole sign-off, host
=====================================================

Runs 015 to 017 start from the layout of run 014 and change only the routing
and the clock and hold settings. Runs 018 to 020 carry the host's answer to a
transfer cut by ``rst_fab_n`` (the ``fabric_reset`` bench run failed 720 of
1,280 trials on the old RTL). Every clock figure comes from ``make clocks`` on
the routed ``final.def``, with sign-off's extraction.

Macro pin edges (run 015)
=========================

The 70 M4 markers of run 014 all lay 14 to 34 nm inside a macro's pin edge.
They were not wires into the pins, but the M4 pads of vias that the router had
dropped just outside the pin edge, on nets passing over the macro::

   NEW M4 ( 251916 18924 ) ( 254601 * )
   NEW M4 ( 251916 18924 ) VIA45

The macro's edge is at x = 251.912 um, so the VIA45 pad (0.046 um wide) reaches
19 nm into it, within the 0.04 um corner spacing of the kit's stripe end 48 nm
inside. The router reads views with the stripes 0.144 um shorter and cannot see
the conflict. While the router runs, V3 and V4 cuts are now kept out of a strip
from 0.05 um outside each pin edge to the start of the macro's M4 obstruction
(40 strips), and the strips are removed before the database is written. The
pins are then entered on M4 from the channel.

Sign-off's routing check found no marker, and the pending row was removed. The
whole sign-off run on this layout passed 28 checks. ``record`` failed only
because its pending row had nothing left to hold, and the run wrote
``runs/signoff.csv``::

   PASS  routing      5 of 5 items passed, 514 s
   PASS  drc          3 of 3 items passed, 586 s
   PASS  ir           2 of 2 items passed, 674 s
   SIGNOFF FAIL tqm (not signed off): 28 passed; failed: record

Every project check passed on it: reset phase (synthesized netlist), four
states, scan shift through the 16 chains of the final netlist, clocks, cells
(SLVT 7.3% of the final netlist, 64.9% of the core), and equivalence of the
final netlist with the RTL.

Crossing classes (run 015)
==========================

``make crossings`` now lists the crossing skew by register class. The history
ring, written on clk_sym and read on clk_half inside each macro, is a class of
its own, judged between each macro's ``wclk`` and ``rclk`` pins. It is the
worst at SS::

   clk_sym   clk_half  .../g_chunk[2].u_regfile.u_macro/wclk  .../rclk   1  -51.7  -51.7
   clk_sym   clk_qtr   u_tap_out/tap_data[*]   u_core_regs/hs_rdata[*]  120  -13.3   -8.3
   clk_qtr   clk_sym   u_tap_out/staging[*]    u_tap_out/tap_data[*]    120    2.6    7.1
   PASS crossing skew slow: 51.7 ps over 364 pairs, limit 60 ps

No register pair crosses from clk_half to clk_sym. The history read crosses
inside the macros.

Clock aim and hold margin (runs 016 and 017)
============================================

clk_sym came out 23.7 ps above its estimate on sign-off's extraction, at
398.8 ps, and its history write clocks 52 ps after the read clocks. Its root
padding now aims at 357 ps, and took 13 buffers where it took 14. clk_sym fell
to 377.6 ps and the history class to 36.1 ps (run 016). Hold at FF then missed
by 0.3 ps at a history macro's data pin, and the hold margin was raised from
5 to 8 ps, which left +0.002 ps (run 017). clk_half moved the other way with
the new placement of the repair cells, to 361.9 ps in run 016 and 360.4 ps in
run 017, which fails the clock check by 0.6 ps. clk_half is not padded, and its
first root buffer would add about 40 ps, so nothing in the flow can set it
finely.

Host fix and the read data bound (runs 018 to 020)
==================================================

With the host fix in the RTL the layout missed hold on 89 to 117 input paths
(``sym_data`` and ``smp_time``, down to -25.7 ps at every corner), and setup on
``scan_out[15]`` in shift by 587 ps. Run 018 had also added a second hold
repair round on the routed wires in the ECO stage. Run 019, without it, gave
the same figures, so the cause lay elsewhere, and the second round was taken
out again without its own effect being judged.

A scan chain now ended on ``u_core_regs/hs_rdata[5]``. The bound on the core's
read data ran to every clk_fab endpoint, so the ``scan_out[15]`` path took the
crossing's 2 ns against a shift output budget of 2.5 ns::

   max_delay                               2.0000    2.0000   max_delay
   output external delay                  -2.5000   -0.5000
   slack (VIOLATED)                                 -0.5869

The hold repair then took back its fixes, because setup repair could not win
back what they cost::

   [INFO RSZ-9488] 118 endpoints that miss hold take setup slack, which setup repair has to win back.
   [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

The bound now ends at the clk_fab registers in both modes (run 020).

Release run (run 020)
=====================

``make signoff`` from commit 1accdab rebuilt the block from synthesis. Global
routing left no edge over its real capacity, and the router's report after the
ECO stage holds no violation. Every clock's insertion delay lies within 11 ps
of 380 ps at SS, and the worst crossing class is 18.9 ps at SS and 24.4 ps at
FF. The whole sign-off passed every check but ``record``: the setup figure fell
from the recorded +18.8 ps to 0 ps, on the path from the divider flop
``sym_phase[1]`` into the scan lockup latch after it, which now borrows from
the latch. The figures were recorded again in a run of their own, and the
release run followed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on the final layout (reset phase on the
synthesized netlist and on the routed netlist with SDF at SS and FF, four
states, scan shift, clocks, crossings, hand-off and equivalence) except cells,
which reads 65.004% of the core against its 65% limit::

   CELLS utilization 65.0% of a 21519 um2 core in build/flow/final.def (cells and taps 7949 um2, macros 6039 um2), plan 62%, limit 65%
   CELLS FAIL utilization 65.0% above 65%

The placed design stands at 64%, and the tree, hold and ECO cells add the
rest. This miss is open.

Figures
=======

============================== ======== ======== ======== ======== ========
Figure                         014      015      016      017      020
============================== ======== ======== ======== ======== ========
Insertion clk_sym, SS (ps)     398.8    398.8    377.6    378.6    369.1
Insertion clk_half, SS (ps)    361.6    365.3    361.9    360.4    370.2
Insertion clk_qtr, SS (ps)     386.2    386.7    387.7    387.1    371.0
Worst crossing class, SS (ps)  not read 51.7     36.1     37.6     18.9
Setup, worst (ps)              +18.7    +18.8    +68.2    +72.0    0.0
Hold, worst at FF (ps)         +0.2     +0.4     -0.3     +0.0     +1.2
Hold cells in the final DEF    not read 899      not read 959      820
M4 markers at sign-off         70       0        0        0        0
============================== ======== ======== ======== ======== ========

Runs 018 and 019 are left out of the table: their slack failed on the
constraint fault above.
