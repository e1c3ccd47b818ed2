# design and kit
set design tqm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# The kit's macro views end their M4 supply stripes 24 nm from the signal pins. Against them the
# router left 1,176 violations and 121 shorts at the pins (run 013), so it reads copies whose
# stripes keep clear of the pin edge, made by scripts/macro_views.py. Sign-off reads the kit's.
set macro_views $platform_dir/lef
if {[info exists ::env(MACRO_VIEWS)]} {
  set macro_views $::env(MACRO_VIEWS)
}
# Those copies let the router put a via just outside a pin edge, whose M4 pad then comes within
# the 0.04 um corner spacing of a real stripe end (70 markers at sign-off, run 014). V3 and V4
# cuts are kept out of a strip from this far outside the pin edge to the start of the macro's M4
# obstruction, so that every pin is entered on M4 from the channel.
set pin_edge_cut_keep_out 0.05
set pin_edge_cut_layers {V3 V4}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set vt_flavours {R L SL}

# floorplan
set target_utilization 0.62
set max_utilization 0.65
set start_tolerance 0.01
set aspect_ratio 6.0
set aspect_range {5.5 6.5}
set max_die_area 21600.0
# The height is a whole number of row pairs and of M4 tracks (0.048 um), so that the pins of
# the store, flush with the north edge, lie on M4 tracks. Off the tracks the router found no
# access point for any of them.
set height_step 2.16
# Placement and repair of run 012 left each region with more cell area than the floorplan
# counted for it: 25 to 38 um2 in most tiles, 87 um2 in tile 3, which the window's broadcast
# and the tap staging bus cross on their way west, 73 um2 in the west region and 127 um2 in
# the centre, which holds the clock roots, the delay chains and the trunks of the enable trees.
# The regions are sized with those areas.
set repair_allowance 0.0
set added_area {west 73 tile0 25 tile1 31 tile2 38 tile3 87 centre 127 tile4 32 tile5 28 tile6 24 tile7 26}
set macro_halo 2.0
set least_channel 8.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
# end taps that a tap of their own row covers within this reach (um) leave before the fill
set tap_reach 25.0

# spare cells for metal-only changes
# One group serves one small change: a four-bit field with its synchronous reset and load
# enable (four flops and an AOI22, a NOR2 and an inverter a bit), a flop with an asynchronous
# reset, a two-bit count (XOR2), decode and enable terms, a mux select, inversions, a clock
# gate for a new register group, buffers for a longer wire and ties. The derivation is in the
# floorplan document.
set spare_cells {
  dff DFFHQNx1 4
  dffr DFFASRHQNx1 1
  icg ICGx1 1
  aoi22_ AOI22xp5 4
  oai22_ OAI22xp5 2
  aoi21_ AOI21xp5 2
  oai21_ OAI21xp5 2
  nand2_ NAND2xp5 4
  nor2_ NOR2xp33 4
  nand3_ NAND3xp33 2
  nor3_ NOR3xp33 2
  xor2_ XOR2xp5 2
  inv INVx1 6
  invx2_ INVx2 2
  buf BUFx2 2
  bufx4_ BUFx4 2
  tiehi TIEHIx1 1
  tielo TIELOx1 1
}
set spare_flavour _ASAP7_75t_R
# inputs of each tie-off, and the inputs that take 1 (the flop's active-low set and reset)
set spare_tie_fanout 16
set spare_high_pins {SETN RESETN}
set spare_group_rows 4
# farthest that a group's row may start from its anchor along the strip (um)
set spare_offset 5.0
# groups of each region at fractions of its width and of the core height: one in a tile's
# channel and one above its macros, two in the centre's channels and two above its macros, and
# three around the store in the west
set spare_groups {
  west   {{0.25 0.25} {0.25 0.75} {0.75 0.12}}
  tile   {{0.5 0.25} {0.5 0.8}}
  centre {{0.28 0.3} {0.72 0.3} {0.25 0.8} {0.75 0.8}}
}
# the farthest that a register may lie from its nearest spare group (um, Manhattan, from the
# register's centre to the centre of the group's cells)
set spare_reach 35.0

# regions from west to east, each with the instance prefixes placed in it
# The register file stands in the centre, beside the window statistics and the taps that its read
# multiplexer reads. In the west their 632 bits ran 130 um to it, and most of the layout's 1,671
# repair buffers stood on them (run 028); in the centre the layout took 1,252, and the workload's
# logic power fell by 0.18 mW against the same flow with the register file in the west.
set regions {
  west   {u_host/ u_solver/ u_trim_out/}
  tile0  {u_banks/g_tile[0]/}
  tile1  {u_banks/g_tile[1]/}
  tile2  {u_banks/g_tile[2]/}
  tile3  {u_banks/g_tile[3]/}
  centre {u_core_regs/ u_sym_tap/ u_tap_out/ u_clock_reset/ u_ingest/ u_window/ u_history/ u_banks/u_bank_counts/ u_banks/u_bank_control/}
  tile4  {u_banks/g_tile[4]/}
  tile5  {u_banks/g_tile[5]/}
  tile6  {u_banks/g_tile[6]/}
  tile7  {u_banks/g_tile[7]/}
}

# macros: region, edge, orientation, and x of the lower left corner in the region
set macros {
  {u_history/g_chunk[0]/u_regfile/u_macro centre south MY 0}
  {u_history/g_chunk[1]/u_regfile/u_macro centre south R0 channel}
  {u_history/g_chunk[2]/u_regfile/u_macro centre south R0 second_channel}
  {u_solver/u_store/u_macro west north R0 store}
}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend macros [list "u_banks/g_tile\[$tile\]/u_tile/u_rmw_bank0/u_regfile/u_macro" tile$tile south MY 0]
  lappend macros [list "u_banks/g_tile\[$tile\]/u_tile/u_rmw_bank1/u_regfile/u_macro" tile$tile south R0 channel]
}
set macro_orientations {R0 MY}
set store_position 0.55

# pins: edge, layers, region or share of the edge, ports
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_strap_margin 0.2
set pin_groups {
  {left   west     {clk_fab rst_fab_n ahb_* scan_*}}
  {top    centre   {clk_sym rst_sym_n sym_data* tap_data* tap_load}}
  {bottom sampler  {clk_smp rst_smp_n smp_*}}
  {bottom west     {trim_clk trim_data*}}
}

# power grid
set supply_pin_layer M8
set rail_width 0.018
set strap_m5 {width 0.120 spacing 0.072 pitch 10.8 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.160 pitch 5.4 offset 1.000}
set strap_m8 {width 1.600 spacing 1.000 pitch 10.8 offset 2.000}
set strap_macro_m5 {width 0.120 spacing 0.072 pitch 2.4 offset 0.600}
set cut_pitch_m6_m7 {0.34 0.08}
set strap_halo 1.0

# clock tree
# Every tree, the divided ones too, is built from the same buffers, so that the trees track
# each other from corner to corner.
set clock_root_port clk_sym
set clock_muxes {u_clock_reset/u_half_mux.u_mux u_clock_reset/u_qtr_mux.u_mux}
set divided_clocks {clk_half clk_qtr}
set clock_mux_divider_pin A1
set clock_mux_bypass_pin B1
set bypass_delay_buffers 3
set clock_ports {clk_sym clk_sym clk_smp clk_smp clk_fab clk_fab}
set macro_clock_pins {rclk wclk clk}
set clock_gate_pattern ICG*
# a macro's own clock gate drives its 25 fF clock pin like the macro's clock buffer
set macro_gate_cell ICGx3_ASAP7_75t_SL
# register clock gates and their copies, one for each cluster of the tree
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gate_span 40.0
# copies of a gate on one enable buffer, and that buffer
set gate_enable_fanout 4
set gate_enable_buffer BUFx4_ASAP7_75t_R
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set forwarded_clock_buffer BUFx16f_ASAP7_75t_SL
set macro_clock_level 2
# {instance pattern, levels} for macros whose clock pins hang elsewhere. The accumulator macros'
# write data and addresses come from registers on a leaf below the level of the macros' clock
# buffer, and through it their clock came 7 ps after those registers at FF (run 028). Against the
# macros' 50 ps hold each of their 1,009 data pins took a hold cell. Hung one level higher they
# took none, but came up to 60 ps ahead of the registers at SS, which broke the clk_half skew
# (86.8 ps), and more in the western tiles than in the eastern ones. The history ring and the
# store stay at two levels: with them one level higher too, the clk_sym tree moved and the tap
# outputs missed setup.
set macro_clock_levels {u_banks/* 3}
# {instance pattern, lead in ps}: a macro's clock gets delay buffers ahead of its clock buffer up
# to the mean arrival of its clock's registers less the lead, on the estimate at the slow corner.
# With a lead of 15 ps and BUFx4 steps of 21 ps the accumulator macros landed 5 to 25 ps ahead of
# their registers, kept clk_half within 57.5 ps of skew and took 365 hold cells on their data
# pins (run 029). With a BUFx2 to finish (15 ps), every macro lands within 6 ps of its aim, the
# earliest no longer sets the skew, and the lead of 20 ps took 823 hold cells in the whole layout
# against 1,005 at 15 ps on the same placement, at 55.2 ps of clk_half skew.
set macro_clock_leads {u_banks/* 20.0}
set clock_fine_delay_buffer BUFx2_ASAP7_75t_SL
# A macro whose clock comes later than this after its aim before any padding hangs one tree
# level higher at a time, at most macro_clock_raise levels, and is then padded down to the aim.
# On one placement the tree came out shallower in the east, and eight macros stood 2 to 24 ps
# after their aim, which took 768 hold cells on their data pins.
set macro_clock_late 10.0
set macro_clock_raise 2
set clock_wire_layer M5
# The clk_half tree spans the strip with over 9,000 sinks. In RVT it alone took 410 to 490 ps,
# more than the whole insertion delay leaves for it behind the divider, so trees are SLVT.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_SL
set clock_root_flavour SL
# The chain behind the divider is built from the root buffers of the trees, so that it scales
# with them from corner to corner. In RVT it lost 60 ps of hold at the fast corner.
set divider_delay_buffer BUFx4_ASAP7_75t_SL
set divider_delay_buffers 14
set clock_cluster_size 24
# The cell that drives each leaf cluster; empty lets the builder pick, and it picks BUFx12f for
# most. BUFx8 took 0.5 mW of clock power off but spread clk_half to 65 ps of skew; BUFx10 spared
# no area and left clk_half's insertion at 362 ps, a picosecond over the floor.
set clock_leaf_buffer ""
# At 20 the builder left clk_half with a gradient along the strip (65.3 ps of skew at SS once the
# gates stood with their clusters); at 15 it came out at 45.6 ps, the same tree as at 10.
set clock_max_skew 15
# The builder put the root buffer of clk_half 159 um from its east branch, so the east tiles
# carried 60 ps of wire against 10 ps in the west, made up there by cells. Cells scale from
# corner to corner and wire does not, so the east was 40 ps late at SS and 49 ps at FF (run
# 022). The root nets take the builder's non-default rule of double spacing, whose smaller
# coupling shortens that wire (clk_half skew 41.3 ps at SS and 48.2 ps at FF, run 023d).
set clock_ndr root_only
set clock_buffer_distance 100
set clock_branch_level 2
set clock_branch_step 20.0
# a clock gate further than this from its tree driver moves up the tree (um)
set far_gate_distance 60.0
# {clock mux reach}: sinks of the mux within reach (um, along the strip) get a tree of their own
set local_trees {{clk_qtr u_clock_reset/u_qtr_mux.u_mux 45.0}}
set balanced_clocks {}
# Root padding aims on the estimate of the tree stage. On sign-off's extraction the routed trees
# of run 012 came out later than that estimate (clk_sym 16 ps, clk_half 25, clk_qtr 21, clk_smp
# 1, clk_fab -1), and each aim is 380 ps less that amount. In run 015 clk_sym came out 23.7 ps
# late, at 398.8 ps, and its write clock pins of the history ring 52 ps after their clk_half
# read clock pins, so its aim is 380 ps less that amount. With the rule on the root nets the
# divided trees came out 5 ps (clk_half) and 10 ps (clk_qtr) above their estimate (run 023c).
# With the gates beside their registers clk_half came out 3 ps below its estimate of 363.4 ps,
# at 360.4 ps, under the 361 ps floor (run 028), and aims at 372 ps. On the second placement of
# run 028 clk_qtr stopped one root buffer short at 361.0 ps and came out at 356.6 ps; it aims at
# 378 ps, which leaves the release layout's clk_qtr (392.5 ps before padding) as it was.
# Runs 031 and 032 put sign-off's trees against the tree stage's estimate at +16.5 and +13.9 ps
# (clk_sym), -2.6 and -2.1 (clk_half), -11.1 and -9.0 (clk_qtr), +0.2 and +0.4 (clk_smp), -5.9
# and -1.5 (clk_fab); clk_qtr came out at 360.2 ps in run 032, under the floor. Each aim is now
# 380 ps less the mean of the two, and fine root buffers bring each tree within about 8 ps of it.
set clock_aims {clk_sym 365.0 clk_half 382.0 clk_qtr 390.0 clk_smp 380.0 clk_fab 384.0}

# routing
# The kit's RC script gives the cut resistances in kilohms, and the extractor takes the value on
# the technology layer as ohms, so routed clock trees read 20 to 190 ps early against
# sign-off's extraction. Every stage sets them in ohms, as sign-off does.
set cut_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
set min_routing_layer M1
set max_routing_layer M7
set min_clock_layer M4
# M1 holds the cells' pins and rails, and wires there block pin access, so the router starts
# on M2. M1 to M7 stays the permitted range.
set signal_bottom_layer M2
set route_adjustments {M1 0.5 M2 0.3 M3 0.2 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# each threshold voltage has fillers of its own implant
set fill_cells {}
foreach flavour $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# placement
set place_density 0.68
# A second seed gives a second placement of the same netlist, to show that the clock figures
# are set by the flow and not by one placement.
set place_seed 1
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
  set place_seed $::env(PLACE_SEED)
}
set setup_margin 0.0
# Once the ECO reads the extracted wires and the fast corner's Liberty as sign-off does, and
# reaches its margin at every end (flow/hold.tcl), sign-off read hold 1.4 to 1.5 ps below the
# ECO's figure on the trial layouts of run 021; 5 ps leaves about 3.5 ps at sign-off. The 8 ps of
# runs 017 to 020 covered an ECO that repaired on estimated wires and stopped short of its margin.
set hold_margin 5.0
set port_buffer BUFx4_ASAP7_75t_R
set tie_separation 0.5
# longest stretch of the scan_en and scan_mode trees that one buffer drives
set enable_tree_span 60.0
# scan_en pins for each leaf buffer of its tree
set enable_leaf_fanout 48

# scan
set scan_chains 16
set scan_max_length 1000
set scan_clocks {clk_sym clk_smp clk_fab}
set scan_swap {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}
set sync_first_stage {meta*}
# The shift constraints bound the sample fifo words to clk_sym, which would also catch a
# scan output behind one, so no chain ends on them.
set scan_end_avoid {entry_*}
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R
