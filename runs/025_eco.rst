==================================
025: the window time-out as an ECO
==================================

The window time-out (WINDOW_TIMEOUT at 0x038, the STATUS bit timed out and
TIMEOUTS at 0x07C) reached the block after it was routed. It is applied to the
routed database of release 1.2 as a functional ECO, with the frozen design's
RTL and scripts unchanged. The base is the release's stand-in folder
(``ECO_BASE=/var/cache/tqm/eco_base``), which the rebuild below reproduces.
Every tool ran on cores 8 to 11, the router with 4 threads. Clock figures come from
``make clocks`` with sign-off's extraction.

Base
====

The release's synthesized netlist is committed, compressed from 5.3 MB to
0.67 MB. ``make base`` ran it through the unchanged flow in about 5 minutes,
and the result equals the base::

   856f194fe44999f1e3dc326ae38b29f4  build/base_flow/final.def
   856f194fe44999f1e3dc326ae38b29f4  /var/cache/tqm/eco_base/final.def

The router ran on 4 threads, where the flow's default is 8.

A fresh clone of the branch, with nothing built, ran ``make eco-gds`` with the
base taken from its own rebuild. Both databases came out as those of this
run::

   856f194fe44999f1e3dc326ae38b29f4  build/base_flow/final.def
   e7c71eca46bf73fac4db7394abd34d7a  build/eco/final.def

The change
==========

The RTL patch adds 75 flops. Synthesis of the patched copy gave 42,817 cells
and 11,963 registers, against 42,371 and 11,888 for the base. Outside the
changed units the netlist is not the base's: synthesis times the whole block,
and 6,244 register and macro inputs had a structurally different cone (959 in
the solver, which did not change). Building the operators as the base's run
did (131 of 134 followed) left 6,161. The difference is therefore found by
function, not by structure.

``scripts/eco_diff.py`` simulates the new netlist and the recovered base on the
same values of every register, macro output and input port, and compares
every register and macro input and every output port::

   eco_diff: 41 changed ends (u_banks 7, u_core_regs 33, u_window 1)
   eco_diff: 75 new registers, 0 registers gone
   eco_diff: 913 new cells, 75 of them registers
   eco_diff: 488 layout cells no longer drive anything; cell area +122.3 -64.4 um2

The changed ends are the 32 bits of ``hs_rdata`` and ``hs_error`` in the core
registers, the state, ``window_go``, ``sweeping``, ``banks_full`` and
``bank_idle`` of the bank control, and ``win_open``. The 838 new gates rebuild
the read-back multiplexer of the core registers and add the open count, its
compare, the time-out count and the bank control's new arm. The 488 cells that
go are the old multiplexer and the repair buffers that fed only it.

Area
====

The base's cells and taps use 7,920 um\ :sup:`2`, 28 um\ :sup:`2` under the
65% limit of 13,987 um\ :sup:`2` less the macros, and the patch adds
57 um\ :sup:`2` before its own repair. Applied to the base itself (fill taken
out), the patch legalized, but the cells check failed before any repair::

   CELLS utilization 65.1% of a 21519 um2 core in build/eco/trial_noarea/9_patch.def (cells and taps 7977 um2, macros 6039 um2), plan 62%, limit 65%
   CELLS FAIL utilization 65.1% above 65%

The area therefore came back first, in a stage of its own
(``flow/eco_area.tcl``). It resized 2,155 cells, 1,900 of them to a smaller
size::

   eco area: 94 of 765 hold cells taken out, cell area 7911.9 um2
   eco area: cell area 7850.8 um2, 68.7 um2 recovered

A hold cell goes where its output has more hold slack, in every mode and
corner, than the 5 ps margin and 45 ps, the fast delay of the largest hold
cell. The cells that setup slack lets shrink then give the rest, down to a
20 ps setup margin. Hold stayed at 5.2 ps at FF, and the worst setup was
63.2 ps (clk_half).

The patch and the repair
========================

The patch stage places each new cell at the mean place of the cells that it
meets, takes every signal that repair had buffered along a long wire from the
copy nearest to it, and legalizes with every unchanged cell locked. The rows
of the west region are full near the core registers, so some new cells went
further than their seeds: the legalizer moved 291 new cells over 12 rows, the
farthest ``u_window/open_count[8]`` by 24.3 um::

   eco: 913 cells added, 488 removed, 4032 pins connected, 488 empty nets destroyed
   eco: 1975 nets touched, the wires of 1062 of them destroyed

The 75 new flops took the scan twin of their flop, the scan enable of the
nearest scan flop, and a place in the chain of their own clock tree behind
that flop (chains 4 to 7 and 15, now 869, 837, 832, 829 and 886 long). The
repair stage then fixed 6 slew limits with 5 buffers, brought 17 setup ends
up to its 10 ps aim by resizing 36 cells (33 of them to a faster threshold
voltage), padded 2 hold ends with 2 hold cells, and rerouted 132 nets.

Figures
=======

``make eco-report`` against the base, and sign-off's own count:

============================== ============ ============== =====================
Figure                         Base         ECO            Run
============================== ============ ============== =====================
Cells added / removed          none         920 / 582      DEF compare, frozen
Cells resized                  none         1,980          DEF compare, frozen
Cells moved (largest)          none         117 (1.89 um)  DEF compare, frozen
Nets rerouted                  none         5,803 + 920    DEF compare
Nets rerouted, sign-off        none         7,302          frozen
Wire length (um)               490,060      488,287        DEF compare
Hold cells                     799          706            DEF compare
Cells and taps (um2)           7,920        7,909          ``make cells``
Utilization                    64.87%       64.82%         ``make cells``
Setup, worst (ps), flow        not read     +15.7          ECO stage
Hold, worst at FF (ps), flow   not read     +5.2           ECO stage
============================== ============ ============== =====================

The patch stage moved no cell of the base. 116 of the 117 moves are in the
area stage, where 93 resized cells and 23 unresized neighbours gave way to the
cells that the shrinking upsized (the largest, 1.89 um, is the unresized
``u_banks/rebuffer17823``); the last is a cell that the repair stage resized
(0.054 um). With every unresized cell locked through the shrinking, the
resizer changed no cell at all, so the neighbours stay free to give way. The 5,803 rerouted nets are those whose wires changed; the area stage
alone touched 4,333. The wire length is the sum over the
routed signal nets of the DEF.

================= ===================== ===================== ===================
Clock, corner     Registers             Mean insertion (ps)   Skew (ps)
================= ===================== ===================== ===================
clk_sym, SS       514 / 514             369.6 / 369.6         47.6 / 48.5
clk_half, SS      9,125 / 9,180         385.8 / 386.3         41.3 / 41.6
clk_qtr, SS       1,733 / 1,753         386.1 / 385.7         27.5 / 28.7
clk_smp, SS       427 / 427             372.8 / 372.8         4.0 / 4.0
clk_fab, SS       107 / 107             373.5 / 372.5         15.4 / 11.7
clk_sym, FF       514 / 514             235.4 / 235.4         8.6 / 9.1
clk_half, FF      9,125 / 9,180         252.7 / 252.9         48.2 / 48.5
clk_qtr, FF       1,733 / 1,753         251.7 / 251.2         25.6 / 26.6
clk_smp, FF       427 / 427             240.6 / 240.5         4.4 / 4.4
clk_fab, FF       107 / 107             240.9 / 240.2         18.9 / 15.4
================= ===================== ===================== ===================

Each pair is base / ECO. The new flops hang on leaves of the trees (55 on
clk_half, 20 on clk_qtr), and every tree stays within 1 ps of its insertion
delay and 1.2 ps of its skew. ``make eco-checks`` passed: cells, clocks, the
scan shift through all 16 chains, and the reset phase of the routed netlist
with the SDF of each corner::

   RESET PHASE PASS 16 pulses
   RESET PHASE timing checks: 23 asynchronous first stage, 2 reset assertion, 0 elsewhere

Equivalence
===========

The final netlist against the patched RTL (``make eco-equivalence``)::

   EQUIVALENCE PASS func, report in /var/cache/tqm/eco_build/eco/equivalence/func.json
   EQUIVALENCE PASS scan, report in /var/cache/tqm/eco_build/eco/equivalence/scan.json

The checker holds inputs only, and WINDOW_TIMEOUT is a register that the host
writes, so it cannot be held by the job. ``make eco-held`` holds it in a copy
of the final netlist instead: the QN nets of its 20 flops are driven by tie
cells, and so are those of the other new flops, at the values that they keep
from reset on while the time-out is zero (the open count, which nothing reads
then, at zero). The copy was compared with the base's final netlist register
by register::

   diagnosis (unchecked): points that differ, with registers paired by name or behaviour (1): u_core_regs/hs_error$_DFFE_PP_:data
   HELD PASS: with WINDOW_TIMEOUT at zero only u_core_regs/hs_error$_DFFE_PP_:data differs from the base

The one difference is the error answer at 0x038 and 0x07C, which the change
maps; at zero both read 0, as unmapped words did. Every other register and
output has the base's next state. The same comparison without the holds ends
with no answer (exit 2), since the new flops have no partner in the base, so
the target refuses it.

Sign-off
========

``signoff/tqm_eco.toml`` includes the same limits file, reads the patched RTL
through ``build/eco/design.json``, and freezes the ports, pins, pin order,
outline and clock trees of the base's ``final.def``, with the 75 new flops
listed as new sinks. The first runs, each into a folder of its own under
``build/eco``:

================ ============================ ==========================================
Folder           Checks                       Result
================ ============================ ==========================================
signoff_frozen   lock, frozen                 both passed (93 s)
signoff_logic    logic                        size, structure, crossings, frozen, equiv
                                              and rtl passed (5 minutes)
signoff_whole    every check                  29 passed; record failed; antenna, rebuilt,
                                              levels and faults not applicable (39 min)
signoff_record   record                       open, with its pending row
================ ============================ ==========================================

The whole run started while no other whole sign-off was running. Its lines::

   PASS  slack        39 of 39 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 2229 s
   SIGNOFF FAIL tqm_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup at SS is +29.9 ps (``tap_data[7]`` into ``hs_rdata[7]``) and hold at FF
+3.8 ps (tile 5's write address pin, as in the base); utilization 64.82%,
IR drop 1.28%, power 102.2 mW, no DRC or router marker. ``record`` failed
because ``runs/signoff.csv`` has no row for ``tqm_eco``. The ECO's figures are
to be recorded by its release run, once the bench change is in, and until then
the pending list holds ``tqm_eco:record``.

Failed attempts
===============

* A structural match of the new netlist against the base, with buffers
  passed through and sizes ignored, found 597 changed ends in the window unit
  alone, since its shifter was mapped with a few other cells (663 with the
  operators built as the base's run did).
* The first simulation took a net met twice on the stack of its walk for a
  loop and gave it a random value: 7,070 changed ends, most in untouched
  units.
* The first sweep of dead cells forgot the loads of the new cells, and counted
  1,226 cells (138 um\ :sup:`2`) as dead.
* The first hold cell release read the slack of a pin property, which in a
  mode of two corners comes from the first scene alone (slow). It took out
  cells that the fast corner needed: hold -22.7 ps at the scan input of
  ``u_banks/request_addr[9]`` in shift. The slack now comes from a timing path
  of each scene.
* On even random values the end of the 15-bit count compare in the window was
  never true, and a net without that term was taken for the new ``win_open``
  logic. The runner against the RTL ended with no answer in both modes after
  the whole budget. A paired comparison with the new synthesis named
  ``win_open``'s data as the one point that differed. Each word of values now
  draws every leaf with one weight, from 0.02 to 0.98, and a net is taken only
  where its cone has the same leaves.
* With the flow's setup margin of 0 ps, the repair met +1.0 ps on the global
  routes and the routed wires read -2.0 ps from ``u_tap_out/tap_data[7]`` into
  ``u_core_regs/hs_rdata[7]``. The ECO's repair aims at 10 ps (+15.7 ps after
  routing).
* The router's own netlist update, given the new synthesized netlist, found
  192 inputs with another signal, 201 new gates and 2,377 nets proven equal,
  and stopped at a divider net under dont_touch. With the holds lifted it
  turned all 11,878 scan flops back into plain flops and removed the chains
  and the enable trees, so it is not used (the tools' notes give its
  messages).

Not checked
===========

The testbench change is not final, so the ECO's bench is the unchanged one:
the bench, coverage, mutant and gate-level runs of the sign-off exercise no
time-out. The four-state run, the random-start run and the hand-off views were
not run on the ECO; the four-state and random-start checks read the RTL list of
``design.json``, which names the unpatched RTL.

Release run (run 026)
=====================

The base of the release is release 1.2's own layout. ``make signoff`` on
main rebuilt it from the committed netlist, with the final DEF of run 024 byte
for byte, and applied the ECO, whose final DEF came out as that of the runs
above (``e7c71eca46bf73fac4db7394abd34d7a``). The floorplan check of that run
placed the base again from the synthesized netlist rather than the committed
one (the two differ in their header only); the placement came out as run
024's, and the check passed on it. ``make signoff`` now hands the check the
committed netlist.

The whole sign-off of the ECO passed every check but ``record``, which had no
row yet::

   SIGNOFF OPEN tqm_eco (not signed off): 29 passed; open: record; not applicable: antenna, rebuilt, levels, faults

The bench ran its twelve runs, the ``timeout`` run among them, with coverage,
mutants and the gate-level runs on the patched RTL. Setup at SS is +29.9 ps
(``u_core_regs/hs_rdata[7]``, clk_qtr, through the rebuilt read-back
multiplexer) and hold at FF +3.8 ps. The project's checks passed on the ECO's
layout: cells (64.82%, SLVT 10.2%), clocks and crossings (38.5 ps at SS,
38.6 ps at FF), reset phase on the patched RTL's netlist and on the routed
netlist with SDF at SS and FF, four states, random start, scan shift through
the 16 chains, equivalence in both modes, the held comparison with the base,
and the hand-off (every port within 0.85 ps of the block, and its seven bad
cases refused).

The figures were recorded in a run of their own, the pending row came out, and
the release run followed::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS tqm_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
