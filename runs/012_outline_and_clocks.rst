====================================================
012 to 014: the 6:1 outline and the clock structure
====================================================

The locked limits now bound the die to 21,600 um2 at an aspect ratio of 5.5 to
6.5. Run 010's strip was 438.6 x 54 um (8.1:1, 23,684 um2), sized by 18 um
tile channels and a least height. The floorplan step now takes the core from
the starting utilization alone (62% over the scan netlist, the taps and the
macros) at 6:1, rounds the height to the 2.16 um step and shares the width
among the regions by need, with an 8 um least channel. The outline is
355.86 x 60.48 um (21,522 um2, 5.88:1, 62.1% at the start), and the tile
channels are 11 to 13 um. The tap command placed taps in every channel row,
so the own step that taps short rows found none to add.

Every figure below comes from the routed ``final.def`` of the run, with the
clock check extracting as sign-off does.

Clock trees
===========

On the shorter strip the divided trees came out near 350 ps on the tree
stage's estimate before any padding, against 410 to 430 ps in run 011. Three
faults then set the clock and hold figures:

* In shift the divided trees take clk_sym through the muxes' bypass inputs
  and skip the divider flop's 40 ps clock-to-output delay, so they ran about
  40 ps ahead of the clk_sym tree. Symbol inputs missed hold by 81 ps and
  scan inputs between trees by 91 ps at SS. Three SLVT BUFx4 now stand on
  each bypass input.
* The scan chains were cut by shift clock, so a chain passed between the
  clk_sym, clk_half and clk_qtr trees, and in func every such scan input was
  a timed crossing. Chains are now cut by clock tree (one for clk_sym, eleven
  for clk_half, two for clk_qtr, one each for clk_smp and clk_fab).
* A macro's clock buffer was left 35 um from its macro, in the next tile::

     2   56.47   30.26   38.21  256.22 ^ u_banks/g_tile[7].u_tile/macro_clock17945/Y (BUFx8_ASAP7_75t_SL)
                124.54   53.94  310.16 ^ u_banks/g_tile[7].u_tile/u_rmw_bank1.u_regfile.u_macro/wclk

  Each buffer is now placed in the channel beside its macro's clock pins.
  Hanging it three levels above the leaf instead of two (run 012, try b)
  loaded the upper tree levels, and the clk_half tree rose to 427 ps.

The branch padding of run 010 raised every branch of clk_half to the latest
one (up to 100 ps of branch buffers on one path) and set its insertion to
429 ps. Without it the tree builder's own balance held the skew to 37 to 46 ps,
so it is off. Root padding now adds one buffer at a time and takes the last
back when it overshoots the aim more than the tree fell short.

============================== ======== ======== ======== ======== ========
Figure                         010      011      012h     014
============================== ======== ======== ======== ======== ========
Insertion clk_sym, SS (ps)     413.5    395.9    386.8    398.8
Insertion clk_half, SS (ps)    479.1    434.0    385.0    361.6
Insertion clk_qtr, SS (ps)     463.7    442.5    392.5    386.2
Insertion clk_smp, SS (ps)     385.6    384.4    371.9    372.8
Insertion clk_fab, SS (ps)     379.0    382.9    383.0    386.5
Largest skew in a clock (ps)   63.6     60.7     44.7     45.9
Crossing skew, SS / FF (ps)    79 / 64  57 / 65  19 / 28  39 / 15
Hold buffers                   5,177    not read 1,301    941
============================== ======== ======== ======== ======== ========

The divided trees move by 10 to 30 ps from one placement to the next (clk_half
unpadded 336 to 364 ps on the estimate over runs 012d to 014), so run 014's
clk_sym at 398.8 ps and clk_half at 361.6 ps stand 0.2 and 2.6 ps inside the
tolerance. This margin is the weakest figure of the layout.

Regions
=======

With the old allowances (8% for repair, 15% more for hold in the centre) the
placed tiles 2, 3 and 6 and the west region stood at 65.3% to 67.5% and the
centre at 60%. The window's broadcast and the tap staging bus cross tiles 2
and 3 on their way west, and their repeaters (546 buffers in tile 3) belong to
other units. Each region is now sized with the cell area that run 012 showed
other units placing in it (25 to 87 um2 a tile, 73 in the west region, 127 in
the centre), and every region places at 63.7% to 64.0%.

Electrical and macro views
==========================

Each tie load gets a tie cell of its own, placed apart from it, so that every
tie net has a wire and parasitics. The scan_en and scan_mode trees are
clusters no wider than 60 um fed by a chain of buffers along the strip. Both
cleared sign-off's slew and parasitics checks (run 014).

Run 013 routed against the kit's macro views. The router left 1,176
violations at the macro pins and extraction stopped on 121 shorts::

   [ERROR RCX-0577] 121 faults of the layout; no parasitics are kept.

The router reads the copies with shortened stripes again (run 014), and
sign-off reads the kit's own views, against which it finds 70 M4 markers,
each between a supply stripe and the wire into the pin beside it::

   fail rules/Metal_Spacing/M4: 50 ... VDD and _0294_ at 202.704 20.364 um ...
   fail rules/Corner_Spacing/M4: 10 ...
   fail rules/Lef58EolKeepOut/M4: 10 ...

These stay open. Pin access settings, guides and blockages at the stripe ends
were not tried.

Sign-off
========

``signoff run --only slack,electrical,clocks,routing,parasitics,rtl,macros``
on run 014: slack passes in every mode and corner (worst setup +18.7 ps at SS,
worst hold +0.2 ps at FF), electrical, parasitics, rtl, clocks and macros pass,
and routing fails on the 70 markers above. The floorplan check passes (63.9%
overall). Global routing ended with no overflow, and the router's report after
the ECO stage holds no violation. Not run on this layout: the whole sign-off
(DRC, LVS, IR drop, gate-level runs, crossings and equivalence).
