# Cowberry-EMIP limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# port budgets
# Scan shift is timed against the tester side at half the 40 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "cln_*"
modes = ["func"]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Scan ports in functional mode are held to half the clk_core period, as a test pin
# shared with functional logic at the chip's top would be.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.65]

# drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# throughput and latency, from the workload run
[[goal]]
figure = "bench_train_cycles"
max = 1220

[[goal]]
figure = "bench_predict_cycles"
max = 80

[[goal]]
figure = "bench_gain_turnaround_cycles"
max = 48

[[goal]]
figure = "bench_echo_latency_cycles"
max = 96

# outline at RTL freeze: the 3:2 bounding box of the L sized at 53% utilization
# (2,846.4 x 1,897.56 um)
[[goal]]
figure = "die_area_um2"
max = 5402000
