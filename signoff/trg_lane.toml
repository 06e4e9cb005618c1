include = "signoff/trg_lane.limits.toml"
design = "designs/trg_lane.json"

[files]
synth = "build/lane/synth/trg_lane.v"
def = "build/lane/final/trg_lane.def"
gds = "build/lane/final/trg_lane.gds"

# The extra rules run on one core and take most of an hour here. A release of a block over 10,000 cells
# leaves them out as well.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/trg_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_lane_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# The top's SRAMs, which the partition's own bench does not instantiate
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# CORE PORT BUDGETS
# Both sides of every core port are registered, but for core_rst_n, which the top drives from a retiming
# flop and which reaches the partition's reset pins directly. The partition and the top take half the core
# period each.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "hit_ready"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "cfg_read"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hit_valid"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hit_data*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hit_time*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "hit_live"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "sum_*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.2, 3.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.75]

# SHIFT MODE AND EVERY PORT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.5, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable partition register is wider than 16 bits (interface specification, Partition registers), so the upper half of the write word is never read"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by place after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_fifo.write_gray*", "u_lane_fifo.read_gray*", "u_lane_fifo.overflow_request", "u_lane_fifo.u_overflow_sync.u_stage2"]
reason = "Gray pointers of the lane FIFO and the overflow request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lane_fifo.entries*"]
reason = "lane FIFO words, read only under the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["lane_rst_n"]
reason = "the lane reset pin is asynchronous and reaches only the D pin of a two-flop synchronizer on core_clk, so that it asserts and releases at a core clock edge; the lane side takes the core reset alone"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_capture.u_reset_sync.u_sync.*"]
reason = "the core reset also holds the lane side of the FIFO, through the lane clock's reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["lane_rst_n", "core_rst_n"]
reason = "in shift the reset synchronizers are bypassed so that the pins control every flop"

# RELEASED VIEWS
# The committed LEF and Liberty of this level, which make views writes from the routed layout.
[[rebuilt]]
committed = "views/trg_lane/trg_lane.lef"
built = "build/views/trg_lane/trg_lane.lef"

[[rebuilt]]
committed = "views/trg_lane/trg_lane_*.lib"
built = "build/views/trg_lane/trg_lane_*.lib"
