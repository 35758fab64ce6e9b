kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "acc*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[power]
macro_mw.droop_thermal_sensor = 0.4

[[goal]]
figure = "bench_issue_per_kcycle"
min = 3990

[[goal]]
figure = "bench_writeback_per_kcycle"
min = 3990

[[goal]]
figure = "bench_alarm_throttle_cycles"
max = 4

[[goal]]
figure = "bench_cmd_latency_cycles"
max = 11

[[goal]]
figure = "bench_result_latency_cycles"
max = 7

[[goal]]
figure = "die_area_um2"
max = 91900
