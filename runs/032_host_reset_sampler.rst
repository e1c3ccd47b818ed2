==========================================================
Run 032: host responses, power-up trims, sampler budget
==========================================================

Run 032 is the first layout of release 2.2: the RTL with the host's two
response faults and the reset sequencer's power-up hold mended, and the
sampler inputs constrained from clk_smp at the block's pin. Synthesis gave
36,940 cells (36,855 in release 2.1). At the same starting utilization of 62%
the outline grew by 0.27 um to 358.24 x 58.32 um (20,892 um2), and the pin
placer moved most pins.

Sampler inputs from the pin
===========================

With the input delays counted from the pin, the front end's 0.2 ns minimum
meets the input registers' clock about 240 ps later at FF. Hold on the 23
sampler inputs came out at +55.6 ps (FF) and +35.5 ps (SS) on this layout,
and setup at +1,605 ps (SS). On run 031's hand-off, written with release
2.1's constraints, the new pin budget check of ``make handoff-check`` fails
every sampler bit (for example ``smp_data[0] -min 558.327 ps`` at SS and
431.1 ps at FF against 200 ps).

Scan enable slew
================

The first sign-off of the layout failed the electrical check at SS in both
modes::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 37 pins over; worst u_banks/u_gate_reply.u_gate/SE 0.3405 ns (at most 0.32)

All 37 pins are loads of one leaf of the scan_en tree, ``scan_en_tree_0_178``,
a BUFx4 with 50 loads whose flops spread over 104 um by the end of the flow
(48 fF of pins and 31 fF of wire). The leaves are clustered at placement and
are dont_touch, so no later repair touched them; the same leaf spanned 93 um
in run 031 and passed. A ``repair_design`` in the ECO stage resized one other
cell and left this net as it was. The ECO stage now gives every leaf whose
flops spread over more than the tree's span (60 um) the trunk's BUFx8, seven
leaves here, and the electrical check passes.

Clocks
======

The whole sign-off with ``--record`` then passed (28 checks), with setup
+68.5 ps and hold +1.6 ps. The project's clocks check failed::

   FAIL insertion clk_qtr slow: mean 360.2 ps, target 380 +- 19 ps

The clk_qtr tree stood at 369.2 ps on the tree stage's estimate against its
aim of 378 ps; one root buffer would have overshot by more than the
shortfall, so none went in, and sign-off's extraction read the tree 9.0 ps
below the estimate. clk_half came out at 361.7 ps the same way. Run 033
follows with fine root buffers and aims set again from runs 031 and 032.

============== ========== ========== ========== ========== ==========
Insertion, SS  clk_sym    clk_half   clk_qtr    clk_smp    clk_fab
============== ========== ========== ========== ========== ==========
estimate 031   364.6      380.9      388.1      386.8      376.9
sign-off 031   381.1      378.3      377.0      387.0      371.0
estimate 032   352.4      363.8      369.2      373.5      374.3
sign-off 032   366.3      361.7      360.2      373.9      372.8
============== ========== ========== ========== ========== ==========

Not run on this layout: the release run, the hand-off and the second
placement.
