=====================================
007: placed design of the current RTL
=====================================

The flow ran from synthesis through the floorplan check and the early
sign-off (``make ci``, 2 min 24 s on 8 threads) on a netlist of 42,362 cells
and 11,822 registers. The outline is 434.3 um by 52.4 um. The floorplan check
passed, with 60.8% overall and 64.6% in tile 2 as the fullest region, and 16
chains of at most 807 flops, one lockup latch and no chain across clocks.

Every clock meets setup after placement with scan flops, OCV and uncertainty:

========= ====== =========== ============ ========================================================
Clock     Mode   Period (ps) Slack (ps)   Worst path
========= ====== =========== ============ ========================================================
clk_sym   func   677.6       +215.5       ``u_sym_tap/cycle[2]`` to ``u_sym_tap/stamp_gray[2]``
clk_half  func   1355.2      +227.1       ``u_rmw_bank0.data[32]`` to ``u_rmw_bank0.write_data[63]`` (tile 4)
clk_qtr   func   2710.4      +105.1       ``u_solver/operand_b[1]`` to ``u_multiplier.partial_low[48]``
trim_clk  func   2710.4      +1284.1      ``u_trim_out/trim_data[18]`` to ``trim_data[18]``
clk_smp   func   3200        +1607.9      ``smp_data[2]`` to ``u_ingest/u_write.in_sample[2]``
clk_fab   func   2000        +383.2       ``ahb_haddr[11]`` to ``u_host/state[2]``
all       shift  5000        +1516.6      ``g_tile[7]`` chain end to ``scan_out[13]``
========= ====== =========== ============ ========================================================

The stamp bound of 160 ps from the symbol domain to the first synchronizer
stages has 76 ps to spare. Hold with ideal clocks misses by up to 8.3 ps on
flops right behind input ports (``u_sym_tap/symbols[*]``,
``u_ingest/u_write.in_*``), where the port's minimum delay is 0. These are
left to the clock tree and hold repair.

The early sign-off passed the lock, the tap rule and the exceptions, and
failed on the constraints and the sign-off settings::

   FAIL  constrained  18 of 19 items passed
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...
   FAIL  sdc          16 of 22 items passed
           fail driver/func: ahb_haddr[0], ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
           fail load/func: ahb_hrdata[0], ... no [[timing.port]] gives load_ff (the SDC has 5)
           fail input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0, 2.5] ns as written at SS)

None of these is in the layout. The functional constraints give ``scan_out`` no
output delay, and the sign-off settings give no port driver or load and no
port budgets for the shift mode. Hold after the clock tree, routing and the
fast corner were not run.
