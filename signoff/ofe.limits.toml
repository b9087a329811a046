# Optical flow engine: the specification's sign-off limits (flat, one level)
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 standard cells

[limits]
ir_drop_pct = 2.0              # static drop per rail
clock_slew_ps = 40             # clock nets

[timing]
max_slew_ns = 0.070            # data nets; the SDC sets 70 ps on data and 40 ps on clock nets
max_delay_ns = 1.0             # longest bound on a crossing or an asynchronous input

# Corners: SS 0.63 V 100 C for setup and hold, FF for hold, TT for power and clock slew.
# The project's configuration gives each its aged Liberty from the grade script.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = "clk"                   # clock ports: the SoC's clock leaf drives them
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"               # signals on M1 to M7; supply on M8 and M9

[power]
macro_mw.fakeram_256x64 = 2.0  # each SRAM counted at 2 mW
macro_mw.fakeram7_64x256 = 2.0

# Throughput: one camera of 23 Mpixel/s through its whole pyramid (x 4/3);
# the workload run prints FIGURE mpixel_per_s in steady state
[[goal]]
figure = "bench_mpixel_per_s"
min = 30.7

# Outline, fixed at RTL freeze: the L's bounding box, 264.06 x 176.04 um
# (3:2, top-right quarter notched, from 52% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 46485.2
