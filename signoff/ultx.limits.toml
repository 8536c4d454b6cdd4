# ULTX sign-off limits, from the specification's targets

kind = "block"
kit = "asap7"
cells = 100000                   # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 2
clock_slew_ps = 45

[timing]
max_slew_ns = 0.075
max_delay_ns = 0.943             # longest bound on a crossing or an asynchronous input

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 2.034
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in func; each stream's budget holds both directions of its handshake
[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sch_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ifft_*"
modes = ["func"]
input_ns = [0.0, 0.915]
output_ns = [0.0, 0.915]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Port budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8, fakeram7_64x256 = 1.8 }

# Throughput: 273-PRB two-layer symbol at LANES = 4
[[goal]]
figure = "bench_symbol_cycles"
max = 1722

# Late HARQ-ACK, uncontended
[[goal]]
figure = "bench_late_ack_cycles"
max = 8

# Outline fixed at RTL freeze: core 233.712 x 156.06 um (1.5:1) from 48%
# utilization over the area left free by macros, halos and the keep-out,
# plus a 1.08 um margin on every side: die 235.872 x 158.22 um
[[goal]]
figure = "die_area_um2"
max = 37320
