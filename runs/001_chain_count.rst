======================================
001: too many flops for sixteen chains
======================================

The first placement of the synthesized RTL (48,079 cells, 15,048 registers)
stopped when the scan chains were stitched::

   scan: 15038 flops swapped to scan flops
   Error: place.tcl, 38 scan: 17 chains are needed for 15038 flops

The flops of clk_sym and its divided domains needed 15 chains of at most 1,000
flops, and clk_smp and clk_fab one each. The limit of 1,000 flops a chain and
the 16 scan ports are both fixed, so the cause was the register count. The
accumulator pipeline was then shortened in the RTL, which removed 3,072 flops
(run 002 onwards: 43,835 cells, 11,816 registers).

======================== ========== ==========
Figure                   Before     After
======================== ========== ==========
Scan flops               15,038     11,806
Chains needed            17         16
Longest chain            none       806
======================== ========== ==========
