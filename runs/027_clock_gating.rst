================================================
Run 027: clock gates, the folded time-out, area
================================================

The window time-out now stands in the RTL, and 113 clock gates serve 7,012
flops and four macro clocks, chosen by the enable duties that ``make duty``
measured on the workload run. Synthesis at high effort gives 36,926 cells
(42,797 before), and the outline at 62% falls from 21,519 to 20,707 um2
(355.05 x 58.32 um).

Clock trees through the gates
=============================

The tree builder, given the clocks' sources, put a root buffer under every
gate and balanced every other register to that depth. Before padding the
divided trees came to 393 ps (clk_half) and 443 ps (clk_qtr), against 340 and
357 ps without gates::

   clock: clk_half from 393.4 ps, 0 root buffers, insertion 393.4 ps, aim 375.0 ps
   clock: clk_qtr from 442.8 ps, 0 root buffers, insertion 442.8 ps, aim 370.0 ps

The fixes, each tried on a placed layout of the gated netlist:

======= ================================================ ======================== ===========
Trial   Change                                           clk_half / clk_qtr (SS)  Skew (SS)
======= ================================================ ======================== ===========
027a    gates as written                                 405.7 / 446.5 ps         56.8 ps
027b    a gate copy for each cluster of 24 registers     405.3 / 396.5 ps         76.8 ps
027c    trees from the ports and muxes (-clk_nets)       395.0 / 401.8 ps         75.6 ps
027d    delay before early gates, copies over 40 um,     371.9 / 378.0 ps         53.6 ps
        100 um between tree buffers
======= ================================================ ======================== ===========

Trial 027d passes ``make clocks`` and ``make crossings`` (40.6 ps at SS,
32.9 ps at FF) and is the layout of this run. The clk_qtr tree, whose sinks
lie west of its root, lost three single-fanout levels with 100 um between
buffers. Hanging the accumulator macros' clock pins one or two levels higher
took the hold cells from 2,026 to 833 and 788, and the final utilization from
65.6% to 65.2%, but at four levels the macros came 100 ps ahead and the clock
skew failed (119.8 ps), so the release keeps two levels. Copies for 32
registers over 60 um left 218 copies and the same utilization, with the skew
failed.

Sign-off
========

The whole run with ``--record`` (``build/so_record``) ends in SIGNOFF FAIL::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 544 pins over; worst u_core_regs/u_gate_read_data.u_gate/SE 5.13 ns (at most 0.32)
   FAIL  clocks       23 of 25 items passed
           fail slew/func/TT: 62.697 ps (at most 60), u_banks/acc_rd_data[47]$_DFF_P_/CLK; 22 of 11975 pins over

   ERROR rtl          0 of 1 items passed
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Logic power on the workload is 13.50 mW (93.52 mW less 80.02 mW of macros, an
estimate), against 17.14 mW in release 1.3: clock 5.09 mW (4.73), sequential
5.98 mW (9.68), combinational 2.43 mW (2.73). Setup is +33.4 ps at SS (+29.9
in release 1.3) and hold +2.6 ps at FF (+3.8).

Synthesis put one buffer between ``scan_en`` and the 113 gates' test enable
pins, so the layout's ``scan_en`` tree, which takes the port net's own pins,
left them out, and the gate copies of the tree stage joined that net (520
pins on one buffer). The fix is to take the gates into the tree; it was not
made in this run. Timing, bench, coverage, mutants, equivalence, crossings,
routing and LVS passed.

Area
====

========================= ============ ============
Class (um2)               Release 1.3  Run 027
========================= ============ ============
scan flops                4,376.5      4,384.6
logic                     2,390.3      1,883.6
inverters                 536.5        467.0
buffers                   230.6        222.6
port buffers and ties     92.8         43.0
clock gates and copies    none         159.2
clock tree                108.4        112.7
hold cells                51.0         149.9
final utilization         64.82%       65.6%
========================= ============ ============

The register check read the gated counter arrays as memories and its
fallback reader stopped at the package import. The hand-off views were
written from this layout; their check failed on the shift models' scan input
hold slack, 2.0 to 2.4 ps from the block's against 2 ps. Not checked in this
run: the release bars, and the project's equivalence check, which gave no
answer within its budget.
