kind = "block"
kit = "asap7"
cells = 88000                        # ceiling at twice the planned 44,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"

# functional mode
[[timing.clock]]
name = ["clk_sym"]
modes = ["func"]
period_ns = 0.6776
uncertainty_ns = [0.008, 0.0204]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.3552
uncertainty_ns = [0.008, 0.0407]

[[timing.clock]]
name = ["clk_qtr", "trim_clk"]
modes = ["func"]
period_ns = 2.7104
uncertainty_ns = [0.008, 0.0814]

[[timing.clock]]
name = ["clk_smp"]
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.096]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

# scan shift, dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
output_ns = [0.0, 0.27]

# the front end launches the samples on the clock that it forwards, so the
# budget counts from clk_smp at the block's pin
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.2, 1.44]
against = "pin"

[[timing.port]]
name = ["trim_*"]
modes = ["func"]
output_ns = [0.0, 1.08]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# sampler samples accepted per microsecond while windows are open, at 312.5 MS/s offered
[[goal]]
figure = "bench_accepted_msps"
min = 312.0

# outline at RTL freeze: a strip of about 6:1 at a starting utilization of 62%,
# from 7,190 um2 of scan-swapped cells, 6,039 um2 of macros and 0.4% of taps
[[goal]]
figure = "die_area_um2"
max = 21600.0

[[goal]]
figure = "aspect_ratio"
value = "die_width_um / die_height_um"
min = 5.5
max = 6.5
