# Lugger-IQ 900 MHz grade, stepping B, sign-off limits, from the block specification
# Stepping B is a metal-only change of the configuration registers on the 900 MHz grade's final
# layout. It keeps every limit of the grade: 1,111 ps, 10 ps hold uncertainty and 180 ps data
# transition, and the port budgets' share of the period (765/1176, 530/1176, 590/1176 and
# 470/1176 of 1,111 ps, rounded up to the next picosecond).

kind = "block"
kit = "asap7"

# ceiling only: synthesis may hold 1.5 x this, which is twice the planned 48,000 placed cells
cells = 64000

[limits]
ir_drop_pct = 2.5

[timing]
max_slew_ns = 0.18

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.035]

# execution pipes, east edge
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.723]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["opd_*", "pay_*"]
modes = ["func"]
output_ns = [0.0, 0.723]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# dispatch, north edge
[[timing.port]]
name = ["disp_*"]
modes = ["func"]
input_ns = [0.0, 0.501]
output_ns = [0.0, 0.501]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# load-return tags, west edge
[[timing.port]]
name = ["ldt_*"]
modes = ["func"]
input_ns = [0.0, 0.558]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# configuration link and reset, west edge; the clock and scan ports take the same budget in functional mode
[[timing.port]]
name = ["cfg_*", "rst_n", "clk", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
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

# 1.2 mW per macro at 850 MHz, scaled with the clock to 900 MHz (1.2 x 1176 / 1111 = 1.27) and rounded up
[power]
macro_mw.fakeregfile_64x64 = 1.28

[[goal]]
figure = "bench_issues_per_cycle"
min = 3.96

[[goal]]
figure = "bench_operands_per_cycle"
min = 7.92

# the 850 MHz part's outline, so that the grades are interchangeable: 117.504 x 183.6 um die
[[goal]]
figure = "die_area_um2"
min = 21400
max = 21600
