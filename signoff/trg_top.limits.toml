# Trigger top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the 15,000-cell estimate of the top's own logic

[timing]
max_delay_ns = 7.5                 # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane*_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# LANE INPUTS
# The eye is 1.0 ns either side of the lane clock edge at the pins. It is
# narrowed by the 0.15 ns capture-slack target on each side, so zero slack
# here is 0.15 ns against the real eye.
[[timing.port]]
name = "lane*_data*"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane*_frame"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane*_sync"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

# READOUT CONTROLLER
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# SCAN
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget, the partitions have the rest

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# THROUGHPUT AND LATENCY
# Both figures are printed by several runs, so the bound is on the worst run.
[[goal]]
figure = "bench_min_merge_hits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_hit_to_s1_cycles"
max = 5

# OUTLINE
# The die that 53% utilization gives from the frozen RTL's routed cell areas, with
# the partitions, their channels and the strips.
[[goal]]
figure = "die_area_um2"
max = 6700000
