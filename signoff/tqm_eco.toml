include = "signoff/tqm.limits.toml"
design = "build/eco/design.json"

# The ECO's layout, the new synthesis and the base's folder (the release's routed database or
# its stand-in), set by make eco-signoff from ECO and ECO_BASE.
[vars]
layout = "build/eco"
netlist = "build/eco/synth/tqm.v"
base = "build/base_flow"

[files]
synth = "$netlist"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Ports, pins, outline and the clock trees stay as the base has them; the 75 new flops are
# new sinks of the clk_half and clk_qtr trees.
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_core_regs/cfg_window_timeout*", "u_window/open_count*", "u_window/window_timed_out*", "u_window/u_stats.stat_timeouts*", "u_window/u_stats.timeout_seen*", "u_banks/u_bank_control.timed_out*"]
reason = "the window time-out adds WINDOW_TIMEOUT, the open count, the time-out flags and TIMEOUTS as flops on the divided trees"

[[mode]]
name = "func"
sdc = ["constraints/tqm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tqm_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
model = ["models/fakeram_256x64.v"]

# drivers and loads of every port, as the constraints set them
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift: half the 5 ns period outside the block, on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# scan flops, chains and the lockup latch are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# the lockup latch between falling- and rising-edge flops of one scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch, transparent while clk_sym is low, added by the flow"

# AHB-Lite NONSEQ (10) and SEQ (11) both start a transfer, so only htrans[1] is read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ or SEQ alike, which bit 1 alone tells from IDLE and BUSY"

# crossings, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.core_in_reset", "u_core_regs.hs_ack", "u_host.hs_req", "u_ingest.u_read.read_pointer_gray", "u_ingest.u_write.smp_in_reset", "u_ingest.u_write.write_pointer_gray", "u_sym_tap.stamp_gray", "u_sym_tap.stamp_gray_fall"]
reason = "Gray-coded FIFO pointers and cycle counts, the handshake's request and acknowledge, and the in-reset levels, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
to = ["u_clock_reset.u_sym_reset.clear_n"]
reason = "reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_clock_reset.u_smp_reset.clear_n"]
reason = "reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_clock_reset.u_fab_reset.clear_n"]
reason = "reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_host.fab_in_reset"]
reason = "the host's reset level, synchronized in the core half of the handshake, which it resets"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_write.entry_time", "u_ingest.u_write.entry_stamp0", "u_ingest.u_write.entry_stamp1", "u_ingest.u_write.entry_sample", "u_ingest.u_write.entry_lost"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.hs_error", "u_core_regs.hs_rdata"]
reason = "read data and error, held while the acknowledge is high and taken after it is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_host.hs_write", "u_host.hs_wdata", "u_host.hs_addr"]
reason = "address, direction and write data, held while the request is high and taken after it is synchronized"
