=================================================
009: clock trees, insertion delay and hold repair
=================================================

The clock tree stage was built up over several runs on the placed design of
run 008. Each run used the same netlist of 42,218 cells and the constraints of
both modes at the slow and fast corners.

The first tree used RVT buffers. The clk_half tree (9,106 sinks over the whole
strip) took 412 to 489 ps on its own, and clk_qtr 465 to 508 ps, before the
divider and the mux, so neither could come down to the 380 ps insertion
delay::

   [INFO CTS-0901]  Latency 412.2 - 488.8 ps, skew 76.5 ps, largest slew at a register 36.2 ps, wire 10905 um

With SLVT buffers the clk_half tree took 266 to 331 ps. Repair then reported
hold misses of up to 469 ps, for two reasons. The constraints had been read a
second time in the session that built the tree, and the port budgets had lost
their reference pins (``sym_data`` arrived at 7 ps against a capture clock at
476 ps). Read once, in a fresh session, the same path missed by 102 ps. The
other misses came from the divider flops, which are clocked from the root
about 300 ps before every tree. Their scan outputs fed tree flops (``u_window``
missed hold by 360 ps on SI), and their phase count feeds the tap load
logic (``u_tap_out`` missed by 305 ps).

The fixes, in ``flow/clock.tcl``, ``flow/clock_repair.tcl`` and
``flow/scan.tcl``:

* Repair runs in a stage of its own, which reads the constraints once with
  the tree in place.
* The two divider flops form scan chain 15 alone, so no tree flop takes its
  scan input from them.
* Every logic load of the nets from the divider to the muxes goes behind a
  chain of 14 BUFx2 cells (about 300 ps at the slow corner). These nets are
  then kept as they are, so hold repair puts no cell on a clock path. The
  tap load hold miss fell from 305 ps to none.
* No chain ends on a sample FIFO word register. In shift mode the bound from
  ``u_ingest/u_write.entry_*`` to clk_sym also caught the scan output behind
  one (``scan_out[13]`` missed by 1,412 ps), and setup repair stopped on that
  end without touching the others.
* The centre region gets a further 15% of its cell area for hold buffers.

Figures at the slow corner in func, after repair, with hold at the fast corner
as well. Insertion delay is the mean arrival at the tree's registers, and tree
skew is the tree builder's estimate before routing.

============================ ============= ============= ==============
Figure                       RVT tree      SLVT tree     Run 009
============================ ============= ============= ==============
clk_sym setup (ps)           not read      -173.6        -43.4
clk_half setup (ps)          not read      +16.3         +57.4
clk_qtr setup (ps)           not read      -139.3        -132.2
clk_fab setup (ps)           not read      +288.4        +204.2
Setup TNS, all (ps)          not read      not read      -2,594
Worst hold, slow (ps)        not read      -469.0        -69.5
Worst hold, fast (ps)        not read      -282.4        -58.3
Hold TNS, all (ps)           not read      -141,888      -48,537
Insertion clk_sym (ps)       376           415           388
Insertion clk_half (ps)      not read      417           393
Insertion clk_qtr (ps)       not read      476           407
Insertion clk_smp, clk_fab   not read      411, 447      371, 380
Tree skew clk_half (ps)      76.5          65.6          67.2
Tree skew clk_qtr (ps)       43.5          38.6          8.0
Area (um2)                   not read      13,958        14,513
============================ ============= ============= ==============

Hold repair added 7,143 buffers (4.1% of the area) and stopped with 3,026
ends still short, because the centre rows are full and every further pass
cost setup that repair could not win back. The worst ends are the symbol
inputs (minimum input delay 0) and the scan inputs between the clk_sym,
clk_half and clk_qtr trees in shift mode. The clk_qtr setup miss is in the
solver's divider (``u_solver/bin_count`` to ``g_divider[0].u_divider``) and
the bank read-back into ``u_solver/linear_sum``, both with 150 ps of wire on
their last net.

Global routing of this database took 1 min 50 s and left no edge over its
real capacity (5,073 edges over the capacity that the layer adjustments
leave). Timing on the routed estimates is much worse than after the tree, and
repair there recovered little::

   0 |  ... | -368.637 | -41142.7 | 347 | u_banks/u_bank_control.sweep_word[1]$_SDFFE_PP0P_/D
   final | ... | -232.423 | -28416.8 | 237 | u_window/s1_cycle[7]$_DFF_P_/D

=================== ============ ============ ============
Clock (func, slow)  Tree         Global route Hold, fast
=================== ============ ============ ============
clk_sym             -43.4        -196.9       -60.8
clk_half            +57.4        -201.9       -94.8
clk_qtr             -132.2       -282.3       -72.2
clk_fab             +204.2       +166.5       -38.3
clk_smp             +1557.3      +1552.7      +5.4
=================== ============ ============ ============

Detailed routing was not started, since timing is not met. Still open:
clk_qtr stands 19 to 27 ps over the insertion delay, clk_half's tree skew is
over 60 ps, and none of these figures has been held to the sign-off command's
own timing.
