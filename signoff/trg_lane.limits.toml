# Lane partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # twice the 17,000-cell estimate

[timing]
max_delay_ns = 7.5                 # crossings and asynchronous inputs, one core period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "lane_clk"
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
name = "lane_data*"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane_frame"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane_sync"
modes = ["func"]
input_ns = [0.85, 7.15]
against = "pin"
driver = "sg13g2_buf_4"

[limits]
ir_drop_pct = 1.5                  # half of the 3% rail budget, the top has the rest

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# OUTLINE
# The die that 53% utilization gives from the frozen RTL's cell area and
# the two SRAMs with their halos.
[[goal]]
figure = "die_area_um2"
max = 1100000
