=====================================================
Run 031: spare cells, release 2.1
=====================================================

Release 2.1 adds spare cells for metal-only ECOs and tests that catch the
mutants that the ports do not show. The RTL and the netlist are release
2.0's (synthesis 36,855 cells); the layout is that of commit 14bab60 and
later commits change only checks, benches and documents, with which the flow
builds the same final DEF byte for byte.

Spare cells
===========

23 groups of 51 RVT cells (4.77 um2 each, 109.7 um2 in all) are placed and
fixed at the floorplan, after the taps and before placement: two in every
tile, four in the centre and three in the west region (see the floorplan
document, section "Spare cells"). The outline counts them at 62%, so the core
grew from 354.94 to 357.97 um (20,700 to 20,877 um2) and every pin moved with
it; the sampler abstract was written again.

The first trial tied every input of the spare cells, the flops' clock pins
included, to tie cells. Sign-off's constrained check then failed::

   FAIL  constrained  16 of 19 items passed
         fail clock/func: 2 register clock pins have no clock: spare_t_dff/CLK, spare_t_dffr/CLK
         fail registers: 2 registers are clocked in no mode: spare_t_dff/CLK, spare_t_dffr/CLK

and its structure check counted the tied clock pins as undriven. The flops
of a group now take their clock from the group's clock gate, whose enable and
test enable are tied low, and once the trees stand the gate's clock pin hangs
on the nearest register clock gate's output. Both checks then pass with no
entry in the configuration. Three scripts counted the spare cells' open
outputs as drivers without parasitics (the clock check, the hand-off views
and the routed reset phase's SDF writer) and now set outputs on no net apart
(989 of them); the gate-copies merge passes over a buffer with an open
output.

The placement, the trees, repair and fill keep every spare cell in place
(``make spares`` on the final DEF against the floorplan's), and the farthest
register lies 33.0 um from a group (reach 35 um).

Release 2.0 against 2.1
=======================

Cell area by class from ``make cells`` on each final DEF (run 030's layout was
built again from commit c1f1c48 and gave the same final DEF byte for byte),
and power by sign-off's groups on the workload at SS.

================================== ================== ==================
Figure                             Release 2.0 (030)  Release 2.1 (031)
================================== ================== ==================
logic (flops, gates, clock gates)  37,333, 6,882.6    37,360, 6,886.1
buffers (with hold cells, trees)   3,867, 452.5       3,728, 448.5
ties                               72, 3.1            72, 3.1
spare cells                        none               1,173, 109.7
taps                               2,320, 67.7        2,320, 67.7
cells and taps (um2)               7,406.0            7,515.1
hold cells (HB1 to HB4)            823                763
clock gates and copies (ICG)       518                541 (23 spare)
core (um2)                         20,700             20,877
utilization at start and end       62.1%, 64.95%      62.1%, 64.93%
setup, SS                          +62.8 ps           +69.7 ps
hold, FF                           +2.3 ps            +3.0 ps
clock power                        5.51 mW            5.50 mW
sequential power                   5.92 mW            5.93 mW
combinational power                2.23 mW            2.23 mW
leakage (in the groups)            3.10 mW            3.11 mW
logic power                        13.657 mW          13.661 mW
macro power (estimate)             80.03 mW           80.03 mW
================================== ================== ==================

The class rows give count and area in um2. Logic power is sign-off's
power_mw less its macro power, and counts the spare cells' leakage, under
1 uW at SS for their 110 um2 of RVT cells by the kit's Liberty. The longer
outline gives another placement, which took 60 fewer hold cells and ended
with 6.9 ps more setup slack.

Sign-off
========

The whole run with ``--record`` (``build/so_record``)::

   SIGNOFF PASS tqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.069671 hold_slack_ns=0.003038 power_mw=93.688 die_area_um2=20877

The run with the release bars on the same layout (``--release``,
``build/so_release``, a run of its own)::

   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``).

Setup is +69.7 ps at SS, on the divider's delay chain into the second lockup
latch as in run 030, and hold +3.0 ps at FF, on the write data of an
accumulator macro in tile 2. Static IR drop is 1.19% (VDD) and 1.25% (VSS).
Sign-off's tap check finds every cell within 24.84 um of a tap, and its
utilisation figure is 64.926%. The routed wire is 426 mm (423 in run 030).
The bench took 32.9 s of simulation in this run (10.2 s before the longer
``timeout``, ``resets`` and ``bins`` runs), and its gate-level runs passed from
all four starts on both netlists.

The mutants check with the default draw left the three survivors of run 030
(29 of 30 caught, 18 of 20 in control logic): the read enable of tile 1's bank
0 held at 1, the lost reset of ``acc_rd_valid`` and the extra term of tile 3's
read data gate enable. The project checks ``activity`` and ``reset-state``
refuse each of them on a copy of the RTL (bad cases in ``tests/cases``), but
sign-off counts only its testbench, which cannot reach inside the block.

With ``--seed 2`` (``build/so_mut2b``, a run of its own on the same bench) the
check passed with 28 of 30 caught over all modules and 18 of 20 in control
logic, where release 2.0's bench had caught 25 of 30 (below the bar of 26)
with seven survivors. The ``resets`` and ``bins`` runs now catch the FIFO
write side that misses the core reset, the second divider's remainder bit 11
and the zero sweep that ends at word 119. Four survive: the tap staging bit
and the trim part enable in reset, which the verification document shows to
be equivalent at every port, and the read enable of tile 7's bank 0 held at
1 and the reset term of tile 0's read return gate, which change only
activity and are left to ``make activity``; whether that check refuses these
two mutants was not run.

Project checks on the same layout
=================================

* ``make clocks``: insertion at SS 381.1 / 378.3 / 377.0 / 387.0 / 371.0 ps
  (clk_sym, clk_half, clk_qtr, clk_smp, clk_fab), skew 49.2 / 41.8 / 37.3 /
  2.8 / 4.5 ps at SS and 10.0 / 29.7 / 30.8 / 3.6 / 4.0 ps at FF. The spare
  flops count as registers of the gate's clock and are neither the earliest
  nor the latest of any clock.
* ``make crossings``: 29.1 ps at SS and 20.1 ps at FF over 244 pairs (15.3
  and 14.2 ps in run 030), both set by the tap staging and tap register
  classes between clk_qtr and clk_sym.
* Second placement (``PLACE_SEED=2``): insertion at SS 363.9 / 371.4 / 376.3
  / 369.8 / 371.3 ps, skew at most 47.1 ps (SS) and 37.7 ps (FF), crossings
  31.7 / 14.1 ps.
* ``make check`` and ``make spares``: the floorplan check passes on the
  placed and the routed layout; 23 groups in all ten regions, every spare
  cell fixed where the floorplan put it, tie-offs intact.
* ``make cells``: SLVT 8.6% of 41,160 cells with the 1,173 spare cells apart;
  final utilization 64.93%.
* Scan shift through the 16 chains of the final netlist, the 16 resets at
  zero delay and routed at SS and FF, four-state outputs: passed.
* ``make equivalence``: func and scan pass after the merge of the 405 gate
  copies of 109 gates.
* ``make handoff``: every view written (748 s) and the hand-off check passed
  (53 items, the spare cells in the DEF, both netlists and on the LEF's
  outline among them); its nine bad cases are refused.

Not checked
===========

* A metal-only ECO with the spare cells has not been made; release 2.2 is to
  make the first.
* The spare flops behind a group's gate stand one gate delay after the
  registers of the gated net, which an ECO must time; no path ends on them
  now.
