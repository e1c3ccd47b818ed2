=====================
Ancenis-TQM floorplan
=====================

The block is a strip between the TX DSP to the north and the lane's analog
front end to the south. Data enter at the centre of the north edge, run along
the strip to the accumulator tiles on both sides, and come back to the solver
at the west end, where the host interface and the scan ports are. The
floorplan follows that flow: the symbol tap and the history ring sit in the
centre, four accumulator tiles lie on each side of it, and the solver, its
store, the host and the trim register fill the west region.

The floorplan step computes every size below from the synthesized netlist and
prints the result. The figures here are those of release 2.2 (run 033): the
netlist of 36,940 cells and 11,972 registers, 6,714 um\ :sup:`2` of cells once
11,962 flops are swapped for scan flops, 109.7 um\ :sup:`2` of spare cells
and 6,039 um\ :sup:`2` of macros.

Outline
=======

The core and the die are the same rectangle, so that macros flush with the
core edge are also flush with the block edge. Rows are 0.270 um high and sites
0.054 um wide.

The core holds the scan netlist, the spare cells, the taps and the macros at
the starting utilization of 62%, with the taps taking 0.108 um of every 25 um
of row (0.4%):

.. math::

   A = \frac{A_\mathrm{cells} + A_\mathrm{spares} + A_\mathrm{macros}}{0.62 - 0.004}
     = \frac{6{,}714 + 110 + 6{,}039\ \mathrm{um^2}}{0.616} = 20{,}881\ \mathrm{um^2}

The height is that of a 6:1 strip, 59.0 um, rounded to a multiple of 2.16 um,
which is a whole number of row pairs and of M4 tracks (0.048 um), so that the
pins of the store, flush with the north edge, lie on M4 tracks. Off the tracks
the router found no access point for any of them. The core is 58.32 um high
(216 rows) and 358.24 um long: 20,892 um2, an aspect ratio of 6.14 and 62.1%
at the start (the floorplan check's figure). Release 2.1 had a core of
357.97 um (20,877 um2), and release 2.0, with no spare cells, one of
354.94 um (20,700 um2). The floorplan step stops if
the outline would exceed 21,600 um2.

Regions
=======

Each cell belongs to a region. Registers and macros are assigned by their
instance names. Cells whose names do not carry their unit take the region
that most of their neighbours have, found by repeated passes over the nets of
up to 32 pins. Tie cells and other cells that are reached by no such net are
assigned to the centre.

Each region is an inclusive placement fence over the full height of the strip.
Buffers added by placement and timing repair join the region in which they
stand before each detailed placement, because the placer keeps cells of no
region out of every fence.

========= =================================================== ==============
Region    Units                                               Macros
========= =================================================== ==============
west      ``u_host``, ``u_solver``, ``u_trim_out``            solver store
tile 0..3 ``u_banks/g_tile[g]``                               2 per tile
centre    ``u_core_regs``, ``u_sym_tap``, ``u_tap_out``,      3 history
          ``u_clock_reset``, ``u_ingest``, ``u_window``,
          ``u_history``, ``u_banks/u_bank_counts``,
          ``u_banks/u_bank_control``
tile 4..7 ``u_banks/g_tile[g]``                               2 per tile
========= =================================================== ==============

The sample counters and the bank control take the kept samples from the
window unit, so they stand in the centre. The register file stands there too,
beside the 512 bits of window statistics and the 120 tap bits that its read
multiplexer reads. In the west region up to run 028 those bits ran 130 um to
it, and most of the layout's 1,671 repair buffers stood on them; in the
centre the layout of run 029 took 1,252. The few registers of the read bus at
the top of ``u_banks`` are shared out among the regions by their neighbours.

Each region needs the area of its own cells and macros, and the area of the
cells of other units that placement and repair leave in it: repeaters of the
buses that cross it, clock and enable tree buffers, port buffers and ties.
Run 012 measured these at 25 to 38 um2 in most tiles, 87 um2 in tile 3, which
the window's broadcast and the tap staging bus cross on their way west,
73 um2 in the west region and 127 um2 in the centre. The regions share the
length of the strip in proportion to these needs, but none is narrower than
its macros and least channels allow: two 8.36 um macros and an 8 um channel
in a tile, three macros and two channels in the centre.

========= ============ =============== ===============
Region    Width (um)   Cells (um2)     Macros (um2)
========= ============ =============== ===============
west      51.6         1,133           702
tile 0..7 27.9 to 29.6 443 to 463      562
centre    79.6         1,980           843
========= ============ =============== ===============

The widths and cell areas are those that the floorplan step printed in run
033, spare cells aside (two groups of 4.77 um2 in each tile, three in the west
region and four in the centre).

Macros and channels
===================

The fakeregfile_128x64 macro is 8.36 um by 33.6 um with all its signal pins on
M4 along one long edge. It stands upright, in R0 (pins to the west) or MY
(pins to the east), and every regfile is flush with the south edge.

In tile g, macro g of bank 0 stands at the west edge of the tile in MY and
macro g of bank 1 at the east edge in R0, so that their pin edges face the
channel between them. The channels are 10.4 to 12.8 um wide, and the
read-modify-write logic of the tile fills the channel rows and the band of
26.9 um above the macros. The macros of neighbouring tiles stand back to back with
no gap.

The centre repeats this pattern: history macro 0 in MY at its west edge, a
channel, history macro 1 in R0, a second channel, and history macro 2 in R0 at
its east edge. Macro 0 stands back to back with the last macro of tile 3 and
macro 2 with the first macro of tile 4. The sampler pins and the ingest sit in
the first channel.

The store (fakeram_256x64, 16.72 um by 42 um, pins on its west edge) is placed
in R0 flush with the north edge, at 55% of the west region's width, where the
south edge is left to the trim pins.

Rows are cut 2 um around every macro, so the channel rows are 6 to 9 um long.
The tap command places its taps 50 um apart in each row, every other row
offset by 25 um, and a tap at both ends of every row and of every cut beside a
macro. The floorplan step then gives a tap to every row that still has none,
at its middle. In run 014 the tap command had already tapped every channel
row, and this step added none.

The end taps were 3,398 of the 4,023 taps of run 029 (99 um2, most of them in
the channel rows). Before the fill, the routing stage's last step takes out
each end tap where a tap inside its row lies within 25 um of that end, and in a
row with no tap inside, at most 25 um long, the east one of its two end taps.
Every site then still has a tap of its own row within 25 um, as all end taps
gave it, against the kit's 30 um. This takes out 1,703 taps (50 um2) once no
cell moves any more, so that the placement and the trees stay those that the
taps saw, and leaves the sites to the fill and to a later ECO. Taken out at the
floorplan, the same taps changed the placement, and on that placement
clk_half's skew came out at 62.4 ps and the accumulator macros' data pins
took 768 hold cells (trials of run 030).

Spare cells
===========

Spare cells let a later change be made in metal alone. They are placed at the
floorplan, before placement and fill, and are fixed from then on: no stage
resizes, buffers, removes, moves or fills over them, and none is in a scan
chain, since a chain could only be restitched with new cells. The mix of a
group follows the changes that such an ECO of this block makes, so that one
group carries one of them near where it is needed:

======================================================= ============================================
Change                                                  Cells of one group
======================================================= ============================================
a four-bit register field with its synchronous reset    4 DFFHQNx1, 4 AOI22xp5 (load or hold),
and load enable                                         4 NOR2xp33 (reset), 4 INVx1 (QN to Q)
a register bit with an asynchronous reset               1 DFFASRHQNx1
gating a new register group                             1 ICGx1
a decode or enable term                                 4 NAND2xp5, 2 NAND3xp33, 2 NOR3xp33,
                                                        2 AOI21xp5, 2 OAI21xp5
a mux select                                            2 OAI22xp5, with the inverters below
an inversion                                            2 INVx1, 2 INVx2
a status or count bit                                   2 XOR2xp5, with two of the flops
a buffer for a longer wire                              2 BUFx2, 2 BUFx4
a constant                                              1 TIEHIx1, 1 TIELOx1
======================================================= ============================================

These 44 cells are RVT, whose leakage is a fiftieth of SLVT's. Their 88 data
inputs are held by six TIELOx1 tie-offs of the group, up to 16 inputs each,
and the flop's active-low set and reset by one TIEHIx1. The outputs are open.
A group is 51 cells and 4.77 um\ :sup:`2`, laid in four rows of about 4.4 um
nearest its anchor.

Sign-off requires a clock at every register clock pin in every mode, and a
clock pin held by a tie cell has none. The flops of a group therefore take
their clock from the group's clock gate, whose enable and test enable are tied
low, so that they never see an edge. Once the trees stand, the gate takes its
own clock from the nearest register clock gate's output. It then adds one
clock pin (2 fF) to a gated net, which switches only in that gate's enabled
cycles, and the flops stand one gate delay after that net's registers.

The groups lie where the registers are, clear of the macros:

========= ======= =================================================================
Region    Groups  Anchors (share of the region's width, share of the height)
========= ======= =================================================================
west      3       (0.25, 0.25) and (0.25, 0.75) west of the store, (0.75, 0.12) below it
tile 0..7 2 each  (0.5, 0.25) in the channel, (0.5, 0.8) above the macros
centre    4       (0.28, 0.3) and (0.72, 0.3) in the channels, (0.25, 0.8) and
                  (0.75, 0.8) above the macros
========= ======= =================================================================

The 23 groups hold 1,173 cells and 109.7 um\ :sup:`2`, 1.6% of the scan
netlist's cell area, and the outline counts them at the starting utilization.
The reach is 35 um, the Manhattan distance from any register's centre to the
centre of its nearest group. In a tile the farthest registers stand at the
tile's edge just above the macros, about 24 um from both groups. The west
region sets the figure with the registers east of the store, about 33 um from
the group below it, and the centre's farthest lie under the north edge
between its upper groups, about 30 um away. The floorplan check holds the
placed and the routed layout to the reach along the whole strip.

Pins
====

============ ======== ======================================= ============================
Edge         Layers   Ports                                   Span
============ ======== ======================================= ============================
west         M4, M6   ``clk_fab``, ``rst_fab_n``, ``ahb_*``,  whole edge
                      ``scan_*``
north        M5, M7   ``clk_sym``, ``rst_sym_n``,             centre region
                      ``sym_data``, ``tap_data``,
                      ``tap_load``
south        M5, M7   ``clk_smp``, ``rst_smp_n``, ``smp_*``   first centre channel
south        M5, M7   ``trim_clk``, ``trim_data``             west region
east         none
============ ======== ======================================= ============================

The north edge carries 267 pins over the 79.6 um centre, about one pin per
0.29 um. With two tracks between pins, M5 offers a slot every 0.096 um and M7
every 0.128 um, so the edge is about a third full. The west edge carries 122
pins over 52.4 um, the sampler's 25 pins share the 31.7 um of the first centre
channel, and the 65 trim pins spread over the west region. Pins are kept 1 um
inside the ends of their span, and 0.2 um clear of the windows where the M6
straps reach the west edge and the M5 and M7 straps reach the north and south
edges. Pins over those straps were shorts after routing.

Signals route on M1 to M7. The clock nets route on M4 to M7.

Power grid
==========

============ ====== ========== ========== ============ =========================
Layer        Dir    Width (um) Pitch (um) Extent       Connects
============ ====== ========== ========== ============ =========================
M1, M2       horiz  0.018      0.54       rows         cell rails
M5           vert   0.120      10.8       core         rails, M6
M5           vert   0.120      2.4        each macro   macro M4 pins, M6
M6           horiz  0.288      5.4        core         M5, M7
M7           vert   0.544      5.4        whole strip  M6, M8
M8           horiz  1.600      10.8       whole strip  M7; the supply pins
============ ====== ========== ========== ============ =========================

VDD and VSS straps alternate in each layer. The supply pins are the M8 straps
alone; shapes of lower layers that reach the edge are not pins. The vias
between M6 and M7 use a cut pitch of 0.34 um by 0.08 um, because the kit's
default via arrays there break the V6 spacing rule.

The pitches follow from the static IR drop limit of 3% of 0.63 V, 18.9 mV on
each rail at the slow corner. The block is fed along its M8 straps, so the
drop is the sum of the drops from M8 down to the cells. Resistances are the
kit's: 70 ohm/um for a minimum M1 wire, 46 for M2, 19 for M5 (0.024 um), 12
for M6 and 12.5 for M7 (0.032 um), and 17, 17, 12, 12 and 8 ohm for a single
cut of V2 to V6.

Standard cells draw about 4 uA/um\ :sup:`2` of core (an estimated 60 mW of
logic over 22,700 um\ :sup:`2`). A VDD rail every 0.54 um then carries 2.1 uA per um of
row, and the drops on the way from M8 to a cell between straps are:

============================== ======================= ============
Step                           Current                 Drop (mV)
============================== ======================= ============
M1 and M2 rails, 10.8 um span  2.1 uA/um               0.9
V2 to V4 stack at an M5 strap  23 uA                   1.1
M5 strap, 5.4 um span          0.23 mA                 0.6
V5 array                       0.23 mA                 0.7
M6 strap, 5.4 um span          0.12 mA                 0.1
V6 array                       0.12 mA                 0.2
M7 strap, 10.8 um span         0.23 mA                 0.2
Total                                                  3.8
============================== ======================= ============

The macros set the pitches. By the kit's Liberty, which charges every clock
edge, a history macro draws 6.0 mW (9.5 mA) and an accumulator macro 4.0 mW
(6.3 mA) over 281 um\ :sup:`2`, eight times the density of the logic. Over a
history macro, three or four M5 strap pairs at 2.4 um collect the current from
the macro's M4 pins, six M6 straps cross it every 5.4 um, and at least one M7
strap runs its full height:

============================== ======================= ============
Step                           Current                 Drop (mV)
============================== ======================= ============
M5 macro strap, 5.4 um span    0.43 mA                 1.1
V5 array                       0.43 mA                 1.8
M6 strap to the M7 strap       1.6 mA                  2.9
V6 array                       1.6 mA                  3.2
M7 strap, 10.8 um span         3.0 mA                  3.0
V7 array                       3.0 mA                  0.3
Total                                                  12.3
============================== ======================= ============

This leaves about a third of the limit for the grid inside the macro, which
the abstract does not show. With M7 and M8 at 21.6 um, the M6 and M7 spans
over a macro would grow fourfold and the drop would exceed the limit. The M7
straps take about a quarter of the M7 tracks and the M6 straps an eighth of
M6. All figures rest on the typical-only macro views and are estimates.

Scan
====

The floorplan step first replaces every flop of the types DFFHQNx1 to x3 and
DFFLQNx1 to x3 by the scan flop of the same strength (SDFHx1 to x3, SDFLx1 to
x3), so that the outline counts their area. These have only an inverting
output, so data invert at every stage of a chain. The first stages of the
reset synchronizers (DFFASRHQNx1) have no scan twin and stay out of the
chains. The constraints are read only after the swap and the stitching,
because exceptions that name a replaced instance would otherwise be dropped.

After a first global placement, the scan flops are grouped by the clock tree
that clocks them: the clk_sym port, the clk_half mux, the clk_qtr mux, the
clk_smp port or the clk_fab port. The divided trees shift on clk_sym too, but
a chain that stays on one tree sees only that tree's skew between its flops,
and no scan input crosses from one tree to another in func. Run 011, whose
chains were cut by shift clock, needed 3,804 hold buffers, many of them on
scan inputs between trees. The 16 chains are shared out in proportion to the
flops of each tree, with at least one chain a tree and no chain longer than
1,000 flops. The flops of a tree are sorted from west to east and cut into
stretches of equal length, one per chain. A chain runs east through the lower
half of its stretch and returns west through the upper half. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``.

Once the clock trees stand, each chain is ordered again within its own
members. Sorted by x across the height of its stretch, a chain of run 028
passed from one leaf of its tree to another at 7,364 of its 11,436 links, and
where the two leaves differ in arrival, as a gate copy's cluster and a free
one do, the scan input took hold cells. Each run of plain rising-edge flops
between the fixed members of a chain (lockup latches, falling-edge and divider
flops, the flop ahead of each, and the last flop) is now walked leaf by leaf,
nearest flop first. The chains keep their members, lengths and ends; links
between leaves fall to about 870 and the scan input wiring to about half.
The tree stage lists the members of every chain in their final order in
``scan_chains.txt``, the list that the hand-off gives.

======== =========== ======================
Chains   Tree        Flops in each
======== =========== ======================
0        clk_fab     104
1        clk_smp     423
2        clk_sym     515, the two divider flops among them
3 to 13  clk_half    833 or 834
14, 15   clk_qtr     876
======== =========== ======================

The two divider flops are clocked from the root buffer of clk_sym, ahead of
every tree. At either end of a chain they would be port registers and fail
the port skew in shift, so they stand in the middle of the clk_sym chain,
behind a flop of clk_sym itself, with a lockup latch on their own clock that
holds their bit through the high phase for the tree flop behind them. In
func, ``scan_in`` is held at 0 and every ``scan_out`` is driven by an AND2 cell
with ``scan_mode``, which keeps every scan output constant in func, where the
constraints give it no output delay.

A chain does not end on a word register of the sample FIFO
(``u_ingest/u_write.entry_*``). The shift constraints bound these registers to
clk_sym, and that bound would also apply to a scan output behind one.

Both scan ports are timed against the rising edge of the shift clock, so a
chain starts and ends on a rising-edge flop. The falling-edge flops (the
falling copy of the stamp count in ``u_sym_tap``) go in as one group after the
rising-edge flop nearest to them. A lockup latch (DLLx1, open while the clock
is low) stands between that flop and the group. Without it the falling-edge
flop would take the new bit in the same cycle and the chain would be one stage
shorter than its flop count. The change back from falling to rising edge needs
no latch, since it already leaves half a period for setup and for hold. A
synchronizer's first stage (an instance named ``meta``) is never last in a
chain.

``scan_en`` and ``scan_mode`` drive buffer trees built by location: a BUFx4
for every 24 enable pins (4 for ``scan_mode``), BUFx8 buffers above them from
clusters no wider than 60 um, and a chain of BUFx8 buffers out from the port
along the strip, one every 60 um, each driving the next and the tops of the
trees in its stretch. A tree that one buffer drove along the whole strip left
0.66 ns of slew at its top (run 012), against 0.32 ns.

Every load of a tie cell gets a tie of its own, placed apart from it so that
the tie net has a wire to extract. One shared tie reached the reset
synchronizers' set pins with a 5.6 ns edge (run 010).

Clock trees
===========

Every tree is built from the same SLVT buffers (BUFx4 to BUFx16f), so that the
trees track each other from corner to corner. The clk_half tree spans the whole
strip with over 9,000 sinks. In RVT it alone took 410 to 490 ps at the slow
corner, which is more than the 380 ps insertion delay leaves behind the
divider. The tree builder is limited to 20 ps of skew and to 60 um between
tree cells, which evened out the clk_fab and clk_qtr trees.

The divider flops and the bypass inputs of the two clock muxes hang on one
BUFx16f on the clk_sym port net, ahead of every tree. They, and the muxes, are
SLVT, and each mux drives its tree through a BUFx16f beside it. Each tree is
then delayed at its root by BUFx4 cells, one at a time, up to an aim on the
tree stage's estimate that lies below 380 ps by the amount routing added to
that tree in run 012 (clk_sym 16 ps, clk_half 25, clk_qtr 21, clk_smp 1,
clk_fab -1). The last buffer is taken back when it overshoots more than the
tree fell short. The clk_sym chain stands below the divider, so the divided
clocks count their divider once. clk_sym aims at the unpadded clk_half, which
no padding can bring down, so that the crossings see the same insertion on
both sides.

In shift the divided trees take clk_sym through the muxes' bypass inputs and
skip the divider flop's 40 ps clock-to-output delay. Three SLVT BUFx4 cells on
each bypass input stand in for it. Without them the divided trees ran 40 ps
ahead of the clk_sym tree in shift, and the symbol and scan inputs missed hold
by up to 91 ps.

``trim_clk`` is forwarded from the clk_qtr mux to a west pin. The port gets a
BUFx16f of its own, because its wire on the mux output slowed the edge into
the clk_qtr tree to 210 ps and made the whole tree 120 ps late.

The divider flops are also the symbol phase count, which the tap load logic
reads. That logic is clocked one insertion delay after the divider, so the
nets from the divider to the muxes keep only their clock loads, and every
logic load goes behind a chain of 14 SLVT BUFx4 cells, the root buffers of the
trees (about 350 ps at the slow corner). The chain then scales with the
trees from corner to corner. An RVT chain of the same delay at the slow corner
was 60 ps short of the tree at the fast corner. Hold repair can never put a
cell on a clock path.

The tree builder would give the macros a tree of their own, clocked well
before the flops around them. Their clock pins therefore leave the net before
the tree is built. Afterwards each macro gets a BUFx8 of its own, placed in
the channel beside its clock pins and driven from the net two levels above the
leaf buffer of its nearest flop, so that it is clocked about one tree level
ahead of the flops around it. The 50 ps hold time of the macro inputs then
needs few hold buffers. Left where the buffer insertion put it, one buffer
stood 35 um away in the next tile, and its wire alone took 54 ps. Three levels
above the leaf for every macro loaded the upper levels of the clk_half tree
and made it 60 ps later.

The sixteen accumulator macros hang three levels above the leaf, which puts
them 20 to 60 ps ahead of clk_half's registers, more in the western tiles.
Each then gets delay buffers ahead of its clock buffer up to 20 ps before the
mean arrival of clk_half's registers, on the tree stage's estimate at SS:
BUFx4 cells (21 ps each) while they stay below that aim, then BUFx2 cells
(15 ps), the last of which is taken back when it overshoots by more than it was
short. Every macro then lands within 6 ps of its aim. With BUFx4 steps alone
and a lead of 15 ps (run 029) the macros landed 5 to 25 ps ahead, the
earliest macro set clk_half's skew (57.5 ps at SS), and those that landed
late took most of the 365 hold cells on the macros' write data. A macro
that comes more than 10 ps after its aim before any padding hangs one level
higher at a time, at most two, before it is padded.

On the 440 um strip of run 010 the tree builder left a gradient along the
strip, and every branch was padded up to the latest one. On the 356 um strip
the builder's own balance holds the skew within 46 ps, and the padding, which
raised clk_half from 364 to 427 ps, is no longer done.

The port budgets count from the mean arrival of each clock, so the constraints
are read again only in a new session once the tree stands, and setup and hold
are repaired there at the slow and the fast corner together.

Routing
=======

The router works on M2 to M7 and reaches the cell pins on M1. The kit's
views of the two macros end their M4 supply stripes 24 nm from the signal
pins, closer than the M4 spacing rules allow. Against them the router left
1,176 violations and 121 shorts at the macro pins (run 013). The flow
therefore reads copies of the views, made in the build folder by
``scripts/macro_views.py``, whose M4 supply stripes start 0.144 um from the
pin edge. Size, pins and obstructions are those of the kit. Sign-off reads the
kit's own views and counts 70 M4 markers between the stripes and the wires
into the pins beside them (run 014), which stay open.

After detailed routing, setup and hold are repaired once more on the extracted
wires at both corners, the changed nets are routed again, and the rows are
filled with the fillers of each threshold voltage.

Checks
======

``make check`` runs the floorplan check on the placed design, with the
floorplan's DEF as its start (``CHECK_START_DEF``). It fails on:

* a die area above 21,600 um2, an aspect ratio outside 5.5 to 6.5, or a
  starting utilization (the floorplan's cells, taps, spare cells and macros
  over the core) more than one point from 62%;
* utilization above 65%, overall or within any region;
* a macro missing, outside its region, in an orientation other than R0 or MY
  or other than the one that faces its channel, not flush with its edge, or
  not fixed;
* a row within 2 um of a macro;
* a pin on the wrong edge, outside its span or on a layer that is not a pin
  layer of its edge, and a supply pin on a layer other than M8;
* routing layers other than M1 to M7, and any signal wire above M7;
* a scan chain longer than 1,000 flops, crossing clocks, not ending on its own
  ``scan_out`` through a gate with ``scan_mode``, starting or ending on a
  falling-edge flop, passing from a rising to a falling edge without a lockup
  latch or ending on a synchronizer's first stage, and scan flops outside
  every chain;
* a region that holds no spare group, and a group that leaves its region;
* a spare cell of the floorplan that is missing, a spare cell that the
  floorplan does not hold, and one that has moved, changed its master or
  orientation, or is not fixed;
* a spare cell with an output on a net, an open input, or an input on a net
  that no tie cell of its own group drives, and a tie net of a group that
  reaches any other cell or a port, except that the group's clock gate drives
  its flops' clock pins alone (net ``<group>_clock``) and takes its own clock
  from a tie of the group or from a register clock gate;
* a register farther from the nearest spare group than the spare reach
  (``spare_reach`` in the flow settings).

A spare group is named ``spare_<region>_<n>`` after its region, and its cells
``spare_<region>_<n>_<role>``. The cells with the roles ``tie_lo<k>`` and
``tie_hi<k>`` hold the inputs of the others. A group's position is the centre
of its cells' bounding box, and a register's distance from it is the Manhattan
distance from the register's centre. Registers are the flip-flops of the
design, scan flops or not (``SDFH``, ``SDFL``, ``DFF`` and ``ASYNC_DFF``
cells), but no latch, spare cell or macro. The reach is judged only where
every register is placed, so not on the floorplan's own DEF.

The rules come in groups that ``CHECK_ONLY`` can select: ``utilization``,
``outline`` (with the starting utilization), ``macros``, ``pins``,
``layers``, ``spares`` and ``scan``, all of them by default. ``make spares``
runs ``outline``, ``macros``, ``pins`` and ``spares`` on the routed layout
(``build/flow/final.def``) against the floorplan's DEF. Fill makes the
utilization meaningless there, the check does not walk routed wires, and the
scan shift simulation covers the chains of the routed netlist. CI runs
``make spares`` after the routing check, and ``make signoff`` after the
floorplan check.

``make check-cases`` runs the check on the bad layouts in ``tests/cases`` and
fails unless each one is refused with the failure that its first line names.
A case whose second line names a start (``# start: tests/cases/NAME.def``) is
compared with that floorplan, and any other case with itself. The spare cases
stand on the outline and regions of the layout, with one group in each region
of a tie, a NAND, a clock gate and a flop behind it, whose other inputs the
tie holds low. ``tests/make_spare_cases.py`` writes them.

=================================== ==================================================
Case                                Fault
=================================== ==================================================
``floorplan_spare_far_register``    a scan flop in the north-west corner, 83.5 um
                                    from the nearest group; the start of the other
                                    spare cases
``floorplan_spare_missing_group``   tile 5 holds no group
``floorplan_spare_moved``           a spare NAND of tile 2 stands one site east of
                                    its place
``floorplan_spare_resized``         a spare NAND of the centre is NAND2xp5, not
                                    NAND2xp33
``floorplan_spare_connected``       a spare NAND of the west region drives an
                                    inverter
``floorplan_spare_unfixed``         a spare flop of tile 6 is placed, not fixed
=================================== ==================================================
