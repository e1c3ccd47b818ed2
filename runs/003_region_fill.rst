=====================================
003: west and centre regions too full
=====================================

With the chains fixed, the floorplan check refused the placed design::

   utilization: 64.2 % overall
   FAIL utilization 73.1 % in west is above 65 %
   FAIL utilization 74.0 % in centre is above 65 %

The outline stood at 408.1 um by 52.9 um. Each region was sized for its cells
at 62% of the area that its macros leave free, while the check, like sign-off,
counts the macros too. The west region with the store and the centre with the
three history macros therefore came out about ten points over, and the tiles,
held at their minimum width by their macros, under.

Each region's area is now its cells, taps and macros over 62%, with an
allowance for repair buffers. Run 004 then took the height down to the 45 um
floor and stretched the strip to 496.7 um (11:1), because the sizing loop kept
lowering the height while the tiles share the width of the fullest one. The
height is now computed directly as the largest at which every region still
needs at least its minimum width (run 005: 434.8 um by 51.8 um).

In run 005, tile 2 placed at 65.0%, on the limit, while the other tiles stood
near 60%. Slew repair puts a buffer on each bit of the long buses between the
west region and the centre halfway along, in tile 2. The allowance was raised
from 5% to 8% of the cell area (run 006), which makes the strip taller and
leaves tile 2 at 64.0%.

========================= ============ ============ ============ ============
Figure                    Run 003      Run 004      Run 005      Run 006
========================= ============ ============ ============ ============
Outline (um)              408.1 x 52.9 496.7 x 45.4 434.8 x 51.8 434.6 x 52.9
Overall utilization       64.2%        61.7%        61.6%        60.4%
West                      73.1%        61.6%        61.6%        60.5%
Centre                    74.0%        63.1%        63.7%        62.5%
Fullest tile              63.7%        64.7%        65.0%        64.0%
Worst setup (ps)          +33.8        +17.3        +14.9        +25.0
========================= ============ ============ ============ ============

Tile 2 stays the fullest region, a few points from the limit. The clock tree
will add to it, which the placed check does not see.
