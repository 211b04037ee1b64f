kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 1.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# PORT BUDGETS
[[timing.port]]
name = ["part_*", "force_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["halo_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_128x64 = 2.0

[[goal]]
figure = "bench_eval_cycles"
max = 48000

# OUTLINE
# Frozen at RTL freeze: 53% starting utilization of the frozen netlist's cells and
# macros at 1.3 tall to 1 wide (core 204.336 x 265.680 um, die 208.656 x 270.000 um).
[[goal]]
figure = "die_area_um2"
max = 56400

# HOLD MARGIN
# Flat timing of the chip reads hold inside a block a few ps worse than the block
# alone (4 to 6 ps on this kit), so the block keeps 6 ps beyond its hold uncertainty,
# worst over corners and modes.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
