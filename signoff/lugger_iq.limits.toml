# Lugger-IQ sign-off limits, from the block specification

kind = "block"
kit = "asap7"

# ceiling only: synthesis may hold 1.5 x this, which is twice the planned 48,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.25

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.005, 0.035]

# execution pipes, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["opd_*", "pay_*"]
modes = ["func"]
output_ns = [0.0, 0.765]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# dispatch, north edge
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# load-return tags, west edge
[[timing.port]]
name = ["ldt_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# configuration link and reset, west edge; the clock and scan ports take the same budget in functional mode
[[timing.port]]
name = ["cfg_*", "rst_n", "clk", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_issues_per_cycle"
min = 3.96

[[goal]]
figure = "bench_operands_per_cycle"
min = 7.92

# outline at 47% utilization, fixed at RTL freeze: 117.504 x 183.6 um die (113.184 x 179.28 um core)
[[goal]]
figure = "die_area_um2"
min = 21400
max = 21600
