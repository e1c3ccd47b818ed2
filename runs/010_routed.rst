==================================================
010: hold causes, clock tree fixes and first route
==================================================

The netlist was synthesized again from the RTL that registers the bank
read-back at the solver (42,315 cells), with the narrowed FIFO word bound.
Before any repair, the tree of run 009 was read on the same database with
three timers: the router's own setting, the router set to the Liberty tables
alone, and the sign-off timer (OpenSTA on the same estimates).

============================ ============ ============ ============
Tree stage, func             Router aim   Tables alone Sign-off
============================ ============ ============ ============
clk_sym setup, slow (ps)     -112.5       +25.6        +22.1
clk_half setup, slow (ps)    -98.2        +139.9       +162.9
clk_qtr setup, slow (ps)     -163.4       +203.1       +205.6
Hold ends failing, fast      2,682        2,299        2,277
============================ ============ ============ ============

The router's default aim adds a crosstalk factor and a share on late data,
which the sign-off timer does not. Net delays on hold paths came out negative
(-4 to -10 ps on each last net), and the setup misses of run 009 were largely
this factor. The hook in ``tools/`` now sets the aim to the tables alone.

The other hold misses came from the clock trees, not from short paths:

* The macro clock pins (25 fF each) hung on the leaf net of their nearest flop
  made that leaf and the macro 60 to 140 ps late. The write pins need 50 ps of
  hold, so every write pin missed::

     u_banks/g_tile[0].u_tile/u_rmw_bank1.write_data[35] to ...u_macro/wdata_in[35]
     clock network delay 202.8 (launch) against 288.2 (capture at wclk)   -81.0 slack

  Each macro now has a buffer of its own two levels above the leaf. Failing
  clk_half hold ends at the fast corner fell from 1,399 to 361.
* The divider's logic loads sat behind 14 RVT BUFx2 (300 ps at the slow
  corner, 150 at the fast), while the tree they must follow is SLVT. The tap
  load logic missed hold by 60 ps at the fast corner. The chain is now 14 SLVT
  BUFx4, the cells of the tree roots.
* The clk_half tree ran 60 to 80 ps later at its east end than at its west
  end. The tree builder is now limited to 20 ps and 60 um between cells, and
  every branch two levels above the registers is padded up to the latest.
* ``trim_clk`` hung on the clk_qtr mux output with 37 fF of wire, a 210 ps
  edge into the tree. It now has its own BUFx16f, which took the clk_qtr
  insertion from 483 to 437 ps by the router's estimate.

Routing then failed twice. The store's pins were off the M4 tracks (the
height 52.92 um left it 0.024 um off), so the router found no access point
(DRT-0073). The height is now a multiple of 2.16 um. The next route left 1,723
violations, 1,686 of them at macro pin edges, where the kit's macro views end
their M4 supply stripes 24 nm from the signal pins. The flow now reads copies
of the views whose stripes start 0.144 um from the pin edge
(``scripts/macro_views.py``). The last shorts were west pins on M6 straps, and
pins now keep out of the strap windows.

The routed database missed hold by up to 71 ps (func) and 171 ps (shift ports)
on extracted wires, so an ECO stage repairs setup and hold on the extracted
routed database and routes the changes. It added 283 hold buffers.

================================= ============ ============
Figure                            Run 009      Run 010
================================= ============ ============
Stage reached                     global route detailed route, ECO, GDS
WNS, slow, both modes (ps)        -282.3       +23.3
Worst hold, slow (ps)             -69.5        +19.1
Worst hold, fast (ps)             -94.8        +5.4
Hold buffers                      7,143 (tree) 5,177 (all stages)
Router violations                 not routed   0
Unrouted nets                     not routed   0
Area (um2)                        14,513       14,190
================================= ============ ============

The figures of run 010 are the flow's, on extracted wires after the ECO. The
sign-off timing check (``--only slack,clocks``) on ``final.def`` passed all 39
slack items, with a worst setup slack of +8.7 ps and hold of +5.1 ps, and
failed the clock check: the two divider flops hang on the clk_sym port with no
tree, and their scan port registers are 380 ps ahead of the mean in shift.

The clock check on the routed database fails insertion and crossing skew:

========= ============= ============= ============
Clock     Insertion, SS Skew SS / FF  Limit
========= ============= ============= ============
clk_sym   357.2         49.3 / 3.5    380 +- 19
clk_half  248.5         49.3 / 29.9
clk_qtr   292.5         30.2 / 19.5
clk_smp   366.0         0.4 / 0.3
clk_fab   341.1         44.6 / 28.6
Crossing  164.4 (SS)    82.6 (FF)     60
========= ============= ============= ============

The tree stage pads each root by estimated clock wires. The clk_sym root is a
chain of cells and routes as estimated, but the wire-heavy divided trees route
90 to 130 ps faster than estimated, so the crossings between clk_sym and the
divided clocks open up after routing. Padding the roots again in the ECO stage
by the extracted arrivals was tried: the padded root nets are open until they
are routed again, extraction refuses open nets, and repair on the earlier
extraction added 1,680 hold buffers and left 68 router violations. That
attempt was taken back. The clock wire estimate of the tree stage must be
brought to the extracted values instead. Unchecked so far: the layout checks
of sign-off (routing, DRC, LVS, IR) and the sixteen-reset simulation on the
routed netlist.
