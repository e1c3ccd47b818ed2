====================================================
002: a falling-edge flop at the head of a scan chain
====================================================

The first placement of the shortened RTL met every functional clock but missed
shift mode by 6.2% of its 5 ns period, on the scan input of a falling-edge
flop::

   clk_sym    shift      5000.0     -312.1    -6.2%
   u_sym_tap/stamp_gray_fall[7]$_DFF_N_/SI (SDFLx4_ASAP7_75t_SL) 2313.46 2625.60 -312.14 (VIOLATED)

The chain order put the eight falling-edge flops of the falling stamp count
first in chain 0. ``scan_in`` has half the shift period outside the block
against the rising edge, so a falling-edge flop behind it has no time at all.

The falling-edge flops now go in as one group in the middle of their chain,
after the rising-edge flop nearest to them, so that both ports meet rising-edge
flops. A lockup latch (DLLx1, open while the clock is low) stands between that
flop and the group, because the falling-edge flop would otherwise take the bit
of the same cycle and the chain would shift one stage short. The floorplan
check now fails a chain that starts or ends on a falling-edge flop or passes
from a rising to a falling edge without a latch, and
``tests/cases/floorplan_edge_without_lockup.def`` is refused for the latter.

================================= ========== ==========
Figure                            Before     After
================================= ========== ==========
shift, clk_sym, worst setup (ps)  -312.1     +1539.8
chains with a lockup latch        0          1
================================= ========== ==========

The floorplan check failed in the run after the fix (run 003).
