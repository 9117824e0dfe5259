# rdoq.limits.toml: the specification's sign-off limits for the rdoq block

kind = "block"
kit = "asap7"
cells = 130000                      # ceiling: twice the plan's estimate of 65,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry the supply grid

[power]
macro_mw.fakeram_256x128 = 4.0      # each coefficient-buffer SRAM
macro_mw.fakeram7_128x64 = 2.0      # each context-table SRAM

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Ports in functional mode

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "ctx_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "cost_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.35]
output_ns = [0.0, 1.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clocks, resets and test ports in functional mode

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Every port in scan shift

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Workload figures printed by the testbench

[[goal]]
figure = "bench_coefficients_per_cycle"
min = 2.8

[[goal]]
figure = "bench_level_latency_excess_cycles"
max = 32

# Outline fixed at RTL freeze: a 261.144 x 224.640 um die with a
# 65.016 x 40.230 um notch at the north-east, from 54% starting utilization

[[goal]]
figure = "die_area_um2"
max = 58664
