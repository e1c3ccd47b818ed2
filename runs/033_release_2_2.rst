=====================================================
Run 033: clock aims and fine root buffers, release 2.2
=====================================================

Run 033 is the layout of release 2.2, built by commit 629e0f9; later commits
change only checks, their cases and documents. It is run 032's netlist and
placement with the clock trees padded again (see run 032 for the RTL,
constraint and ECO changes that both layouts share).

Clock aims
==========

Root padding puts BUFx4 buffers at the root of each tree while they bring
its insertion on the tree stage's estimate nearer the aim, and now follows
them with BUFx2 buffers on the same rule. Each aim is 380 ps less the mean
offset between sign-off's tree and the estimate in runs 031 and 032 (clk_sym
+15.2 ps, clk_half -2.4, clk_qtr -10.1, clk_smp +0.3, clk_fab -3.7).

============== ========== ========== ========== ========== ==========
Insertion, SS  clk_sym    clk_half   clk_qtr    clk_smp    clk_fab
============== ========== ========== ========== ========== ==========
aim            365.0      382.0      390.0      380.0      384.0
root buffers   13         3          1          14         13 + 1 fine
estimate 033   373.0      384.3      386.8      373.5      388.9
sign-off 033   386.0      382.8      381.3      374.2      388.3
============== ========== ========== ========== ========== ==========

Every clock now lands within 6.0 ps of 380 ps at SS, where run 032 had
clk_qtr at 360.2 and clk_half at 361.7. The clock trees are later than in run
032, so setup fell from +68.5 to +33.1 ps, on the divider flop's path into a
lockup latch, and the repair took 770 hold cells (735).

The first try of the fine padding stopped in the tree stage::

   [ERROR STA-0100] '_000000000000b0ab_p_odb__dbNet' is not a net.

A buffer taken back destroys its output net, which for a divided clock is
the mux output net that the next buffer was to go on. The root net is now
looked up again before each buffer.

Sign-off
========

The whole run with ``--record`` (``build/so_record``)::

   SIGNOFF PASS tqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: synth_cells=36940 die_area_um2=20892 power_mw=93.506 setup_slack_ns=0.033054 hold_slack_ns=0.002823

The run with the release bars on the same layout (``--release``,
``build/so_release``, a run of its own)::

   SIGNOFF PASS tqm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed (18 of 18 figures within 2% of ``runs/signoff.csv``).

Hold is +2.8 ps at FF, on the write data of history macro 1
(``hist_wdata[74]``). Static IR drop is 1.09% (VDD) and 1.20% (VSS), and
sign-off's utilisation figure is 64.97%. The bench took 18.4 s of simulation,
line and branch coverage are 99.6% and 99.2%, and the mutants check caught 29
of 30 and 19 of 20 in control logic. The two survivors are those of run 031
that no port shows (the read enable of tile 1's bank 0 held at 1, and the lost
reset of ``acc_rd_valid``), which ``make activity`` and ``make reset-state``
refuse on copies of the RTL.

The 23 sampler inputs carry three hold cells each (69 in all). Their hold at
FF is +55.9 ps and at SS +35.9 ps from the front end's 200 ps at the pin, and
their setup +1,612.8 ps at SS.

Release 2.1 against 2.2
=======================

Cell area by class from ``make cells`` on each final DEF, as count and um2,
and power by sign-off's groups on the workload at SS.

================================== ================== ==================
Figure                             Release 2.1 (031)  Release 2.2 (033)
================================== ================== ==================
synthesized cells                  36,855             36,940
logic (flops, gates, clock gates)  37,360, 6,886.1    37,490, 6,892.1
buffers (with hold cells, trees)   3,728, 448.5       3,911, 462.3
ties                               72, 3.1            72, 3.1
spare cells                        1,173, 109.7       1,173, 109.7
taps                               2,320, 67.7        2,320, 67.7
hold cells (HB1 to HB4)            763                770
core (um2)                         20,877             20,892
utilization at start and end       62.1%, 64.93%      62.1%, 64.97%
setup, SS                          +69.7 ps           +33.1 ps
hold, FF                           +3.0 ps            +2.8 ps
clock power                        5.50 mW            5.29 mW
sequential power                   5.93 mW            5.90 mW
combinational power                2.23 mW            2.29 mW
leakage (in the groups)            3.11 mW            3.09 mW
logic power                        13.661 mW          13.486 mW
macro power (estimate)             80.03 mW           80.02 mW
static IR drop (worst rail)        1.25%              1.20%
================================== ================== ==================

Project checks on the same layout
=================================

* ``make clocks``: insertion at SS as above; skew 52.8 / 35.0 / 29.2 / 8.8 /
  3.4 ps at SS and 12.8 / 29.5 / 14.9 / 5.8 / 3.1 ps at FF.
* ``make crossings``: 17.9 ps at SS and 20.6 ps at FF over 308 pairs; the
  new class from the trims to ``divider_held`` (64 pairs) stands at 20.6 ps at
  FF.
* ``make check`` and ``make spares``: the floorplan check passes on the placed
  and the routed layout; the farthest register lies 33.2 um from a spare
  group.
* ``make cells``: SLVT 8.1% of 41,473 cells with the spare cells apart; final
  utilization 65.0% (64.97%), within the 65% limit by 6 um2.
* Scan shift through the 16 chains of the final netlist, reset phase at zero
  delay and routed at SS and FF (16 of 16 each), four-state, activity (156
  counts), reset state (25 resets) and random start (nine seeds of the host
  run, with the 300-cycle power-up reset) pass.
* ``make equivalence``: the merge took 406 clock gate copies of 109 gates, and
  the netlist is proven equal to the RTL in ``func`` and with ``scan_en`` at 0
  and ``scan_mode`` at 1. The first try stopped at a copy whose enable came
  through two inverters in series, which the merge now follows.
* ``make checks-cases``: all 19 bad cases refused; ``make handoff`` passes
  (views written in 568 s) and ``make handoff-cases`` refuses all nine of its
  cases.

* Second placement (``PLACE_SEED=2``, the same flow): insertion at SS
  389.6 / 387.1 / 390.1 / 385.6 / 389.5 ps, skew at most 47.6 ps (SS) and
  34.5 ps (FF), crossings 21.0 / 18.0 ps.

With ``--seed 2`` (``build/so_mut2``, a run of its own on the same bench) the
mutants check passed with 28 of 30 and 18 of 20 caught, and the same four
survivors as in run 031: the tap staging bit 7 and the trim part enable in
reset, equivalent at every port, and the read enable of tile 7's bank 0 held
at 1 and the reset term of tile 0's read return gate, which change only
activity and were not run through ``make activity``.

A clean clone of commit 4d1ef9e ran ``.ci/run`` with an empty HOME in 42
minutes beside other jobs, passed, and built this run's final DEF byte for
byte.
