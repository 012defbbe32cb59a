# Kalemie-SCE release 3.0 sign-off limits, from the specification: the block's limits with the
# 64-entry candidate queue in fakeregfile_64x64 in place of fakeregfile_32x46

kind = "block"
kit = "asap7"

# About 35,000 cells at the first synthesis with 16 compare lanes, ceiling at twice that
cells = 70000

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the peak workload's own power
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# Crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 0.8889

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ports in the functional mode

[[timing.port]]
name = ["s_axis_tvalid", "s_axis_tdata*", "s_axis_tkeep*", "s_axis_tlast", "s_axis_tuser*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["cand_valid", "cand_data*", "res_ready"]
modes = ["func"]
input_ns = [0.0, 0.44]

[[timing.port]]
name = ["s_axis_tready", "cand_ready", "res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.0]

# Ports in scan shift, 30% of the tester's period

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Activity from the saturated phase of the run named *workload*
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram7_256x34 = 1.5
# The larger of the queue's 1.0 mW and the 64x64 register file's Liberty figure at one access a
# cycle on gated macro clocks, 2.69 pJ at 1.125 GHz with 0.129 mW of leakage
macro_mw.fakeregfile_64x64 = 3.2

# Throughput at 100G with a 32-byte-rule candidate every four cycles

[[goal]]
figure = "bench_payload_gbps"
min = 100

[[goal]]
figure = "bench_candidates_per_kcycle"
min = 250

[[goal]]
figure = "bench_backpressure_cycles"
max = 0

# Candidate to result for a 32-byte rule without contention

[[goal]]
figure = "bench_idle_latency_cycles"
max = 28

# Outline frozen with the RTL: 114.858 x 183.870 um, 1.6:1 tall at 52% starting utilization

[[goal]]
figure = "die_area_um2"
max = 21119
