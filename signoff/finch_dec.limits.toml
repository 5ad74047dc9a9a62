# Finch-DEC sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size: twice the estimate of about 50,000 placed instances
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 4.0
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.0

# Clocks by mode; setup uncertainty is 3% of each period, hold 8 ps

[[timing.clock]]
name = ["dpll_clk"]
modes = ["high", "low", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fclk"]
modes = ["high", "low", "shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["dclk"]
modes = ["high"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["dclk"]
modes = ["low"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["pclk"]
modes = ["high"]
period_ns = 1.683
uncertainty_ns = [0.008, 0.0505]

[[timing.clock]]
name = ["pclk"]
modes = ["low"]
period_ns = 3.366
uncertainty_ns = [0.008, 0.101]

[[timing.clock]]
name = ["test_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# Port budgets by edge; low rate keeps the high-rate fractions of the pclk period

[[timing.port]]
name = ["strm_*"]
modes = ["high", "low"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["ahb_*"]
modes = ["high", "low"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.000]

[[timing.port]]
name = ["pix_*"]
modes = ["high"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.670]

[[timing.port]]
name = ["pix_*"]
modes = ["low"]
input_ns = [0.0, 1.520]
output_ns = [0.0, 1.340]

# Decode capacity: pixels written to the line buffer per 1,000 dclk cycles in steady state

[[goal]]
figure = "bench_px_per_kcycle"
min = 2000

# Outline at RTL freeze: the die that holds the frozen netlist at 52% core utilization
# (core 370.116 x 184.140 um inside an 8-row margin, 70,566.2 um2). The outline's aspect of
# 2:1 to 2.5:1, west to east, is held by the project's floorplan check.

[[goal]]
figure = "die_area_um2"
max = 70567
