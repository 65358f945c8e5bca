# Randers-L1I top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 15,000 cells of its own, doubled as a ceiling
cells = 30000

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.port]]
name = ["fill_*", "inv_*"]
modes = ["func"]
input_ns = [0.0, 0.690]

[[timing.port]]
name = ["fetch_req_*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["fetch_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# half of the 3% static drop; each slice takes the other half
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# one line every two cycles, from the bench's sustained workload
[[goal]]
figure = "bench_fill_cycles_per_line"
max = 2.0
