======================================================
011: electrical misses, divider scan and clock balance
======================================================

Run 010 passed the slack check of sign-off but failed four items of the
whole run: 63 ports without a buffer, 59 pins over their slew limit (worst the
fabric reset synchronizer's set pins at 5.6 ns, all behind one shared tie
cell), a clk_sym tree check that found the two divider flops on the port net,
and the port skew in shift, where the divider flops were the port registers of
a chain of their own. Its clock trees also missed the insertion delay and the
crossing skew on sign-off's extraction.

Every figure below is on the routed ``final.def``. The clock figures come from
``make clocks`` with ``CLOCKS_SPEF`` set to an extraction made as sign-off
makes it. On run 1 of this series that extraction gave the same clock figures
as sign-off's own SPEF to the tenth of a picosecond.

Electrical and scan
===================

Placement now puts a BUFx4 on every port that is not a clock, including the
scan inputs that the port buffering skips because case analysis holds them,
and gives every tie load a tie cell of its own. ``scan_mode`` gets a buffer
tree like ``scan_en``, because repair leaves a net that both modes hold
constant alone, and its 16 scan output gates then saw a 1.5 ns edge::

   fail slew/func/SS: 35 pins over; worst scan_out_gate_13/B 1.502 ns (at most 0.32)

That took the slew misses from 35 pins to 13, all of them at the top of the
two trees, which the port buffer still drives along the whole strip::

   fail slew/func/SS: 13 pins over; worst scan_en_tree_2_2/A 0.7139 ns (at most 0.32)

A BUFx16f placed amid the top of each tree, behind the port buffer, left 15
pins over (``scan_en_tree_2_0/A`` at 0.61 ns), because it still drives the
same wire. It also moved enough cells to make the clk_half tree 19 ps later
and its skew 110 ps, so it was taken back.

The divider flops, their lockup latch and the bypass inputs of the clock muxes
hang on one BUFx16f (``divider_clock``) on the clk_sym port net. The divider
flops stand in the middle of chain 7, behind ``u_sym_tap/hist_wdata[119]``, a
flop of clk_sym itself, and ahead of a lockup latch on their own clock. A
first try behind the westmost chain put them after a clk_qtr flop
(``u_solver/magnitude[14]``), whose clock net also carries the ``trim_clk``
port. The stitcher now takes only a flop whose clock net reaches a shift clock
port through buffers.

Clock balance
=============

The kit's RC script sets the cut resistances to 0.0172 and so on, in
kilohms, and the extractor takes them as ohms. Sign-off sets 17.2 ohm before
it extracts. The flow's routed trees were therefore nearly free of via
resistance, and every routed figure of the flow read early:

========= ===================== =====================
Clock     Flow extraction (ps)  Sign-off's (ps)
========= ===================== =====================
clk_sym   359.4                 402.1
clk_half  278.3                 470.6
clk_qtr   308.3                 457.9
clk_smp   354.7                 375.1
clk_fab   316.8                 366.0
========= ===================== =====================

Every stage now sets the cut resistances as sign-off does. Against the
tree stage's own placement estimate the routed trees then came out 15 ps
(clk_sym), 18 ps (clk_half), 2 ps (clk_qtr), 0 (clk_smp) and -4 ps (clk_fab)
later, and each root other than clk_sym's is padded to 380 ps less that
amount.

The divided trees were late before any padding. The clock path of a clk_half
register at the tree stage showed the mux driving its tree root over 25 fF::

   Fanout  Cap   Slew  Delay   Time   Description
        1   24.5 137.2  59.5 1500.8 ^ u_clock_reset/u_half_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
        2   36.8  30.2  65.3 1566.1 ^ clkbuf_0__0169_/Y (BUFx16f_ASAP7_75t_SL)

With a BUFx16f beside each mux, the mux took 22 ps, the new buffer 20 ps and
the root 56 ps. The clk_qtr tree had a second fault. The forwarded clock
buffer was meant to take the ``trim_clk`` wire off the tree, but the tree
loads were put back onto the net that the buffer now drove, so the tree root
hung on the port wire::

        2   43.6  19.3  23.3  197.9 ^ u_clock_reset/forwarded_clock22495/Y (BUFx16f_ASAP7_75t_SL)
        1    3.4  29.1 123.0  320.9 ^ clkbuf_0_trim_clk/Y (BUFx4_ASAP7_75t_SL)

The loads now go back onto the mux output. Even so the divided trees stay
40 to 60 ps above 380 ps without padding, so clk_sym is padded to 380 ps on the
estimate, which puts it near the top of its tolerance once routed and keeps
the crossings short.

Hold repair runs with 5 ps of margin, and sign-off found 8 ends at the fast
corner that missed by up to 9 ps, scan inputs between the divided clocks
(``u_tap_out/staging[86]`` to ``u_banks/centre_eighth[1]/SI``). A margin of
12 ps, tried together with the enable tree buffers, brought the worst hold to
-0.5 ps but left setup at -0.3 ps, and was taken back with them.

Results
=======

Sign-off (``--only electrical,clocks,slack,routing``) and ``make clocks`` on
the final layout:

=================================== ================== ==================
Figure                              Run 010            Run 011
=================================== ================== ==================
Ports without a buffer              63                 0
Pins over the slew limit, SS        59 (5.6 ns)        13 (0.71 ns)
clk_sym registers with no tree      2                  0
Port skew in shift                  failed             passed
Insertion clk_sym, SS (ps)          413.5              395.9
Insertion clk_half, SS (ps)         479.1              434.0
Insertion clk_qtr, SS (ps)          463.7              442.5
Insertion clk_smp, SS (ps)          385.6              384.4
Insertion clk_fab, SS (ps)          379.0              382.9
Skew clk_half, SS / FF (ps)         56.7 / 63.6        55.7 / 60.7
Crossing skew, SS / FF (ps)         79.3 / 63.5        56.7 / 65.2
Worst setup, sign-off (ps)          +8.7               0.0
Worst hold, sign-off (ps)           +5.1               -9.2
Router violations                   0                  0
=================================== ================== ==================

``make ci`` passed from an empty build of every layout stage in 8 min 18 s on
8 threads, and gave the same ``final.def``, byte for byte.

The clock figures of the tries on the way, at SS on sign-off's extraction:

=== ================================================ ======= ======== ======= =========
Try Change                                           clk_sym clk_half clk_qtr Crossing
=== ================================================ ======= ======== ======= =========
1   port buffers, tie cells, divider in chain 7      402.1   470.6    457.9   97.3
2   cut resistances, mux drivers, padding aims       379.6   445.9    480.0   105.0
4   clk_qtr tree back onto the mux output            379.8   445.5    441.6   94.2
5   ``scan_mode`` tree, clk_sym aim at 380 ps        395.9   434.0    442.5   56.7
7   enable tree buffers, hold margin 12 ps           395.6   453.2    443.3   111.6
=== ================================================ ======= ======== ======= =========

Try 3 (the trim_clk fix without a driver at the clk_qtr mux) was stopped after
the tree stage at 467 ps for clk_qtr on the estimate. Between try 5 and try 7
only the two enable tree buffers moved cells ahead of the tree stage, and that
took clk_half from 407 to 426 ps on the estimate, so the divided trees are the
least stable figures of the flow. The final layout is that of try 5, built
again.

Open
====

The divided clocks are still 35 to 44 ps above the top of the insertion
tolerance (399 ps), and they set the crossing skew, which passes at SS and misses at FF by 5 ps. The
clk_half skew misses at FF by 0.7 ps. The hold misses at FF (5 ends in func,
8 in shift, worst -9.2 ps) are open, and setup meets with no slack to spare.

The slew at the top of the ``scan_en`` and ``scan_mode`` trees is open. Each
tree needs its top level split, so that no buffer drives a wire along the
whole strip. Sign-off still lists the rows of ``port_buffers``, ``tree`` and
``port_skew`` as pending, which now fail because nothing fails under them.

``make clocks`` without ``CLOCKS_SPEF`` extracts without the cut resistances
and reads the trees 20 to 190 ps early. Unchecked here: the layout checks of
sign-off (DRC, LVS, IR), the GDS and the gate-level runs on this netlist.

Whole run and decision
======================

A whole sign-off run on run 011's layout stopped five checks at the netlist
and failed a sixth:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v:62915: ERROR: Cannot add cell `\tie_12_A' because a signal with the same name was already created
   ERROR equiv, structure, crossings, power, ir (the same)
   FAIL  parasitics   1220 of 53722 loaded nets have no or partial parasitics: tie_10874_wmask_in[0] ...

The tie cell that placement now gives each tie load takes a name that is also
a net's, which the netlist reader refuses, and the tie cells that abut their
loads leave nets with no wire to extract. Run 010 passed all of these checks.
The flow was therefore set back to run 010's, and run 011's changes stay in
the history (commit 625f471) for the next attempt, with the tie cells named
apart and wired. The via resistances, the mux drivers, the divider flops'
root buffer and their place in a clk_sym chain, and the port buffers are to
be taken over from it.
