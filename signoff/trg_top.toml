include = "signoff/trg_top.limits.toml"
design = "designs/trg_top.json"
patience = 3

# KIT MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[files]
synth = "build/top/synth/trg_top.v"
def = "build/top/final/trg_top.def"
gds = "build/top/final/trg_top.gds"

# The die is over 1 mm2 and the top holds over 10,000 cells, so the kit's
# extra rules are left out as at a release.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/trg_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_top_shift.sdc"]

# PARTITION
[[macro]]
name = "trg_lane"
lef = "build/lane/views/trg_lane.lef"
gds = "build/lane/views/trg_lane.gds"
lib = { slow_1p08V_125C = "build/lane/views/trg_lane_slow.lib", typ_1p20V_25C = "build/lane/views/trg_lane_typ.lib", fast_1p32V_m40C = "build/lane/views/trg_lane_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched into sixteen chains after global placement"

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# The scan ports are timed in functional mode with the stream budgets, and the
# functional ports in shift mode with the tester's scan budgets, so that every
# port keeps a check in both modes.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.4]
load_ff = 10

# In test mode the lane clocks trail the core tree by up to 2 ns at the
# partition pins (the test clock buffers), so the tester holds the lane inputs
# 3 ns past the scan clock edge. The integration notes give this budget.
[[timing.port]]
name = "lane*_data*"
modes = ["shift"]
input_ns = [3.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane*_frame"
modes = ["shift"]
input_ns = [3.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "lane*_sync"
modes = ["shift"]
input_ns = [3.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# CROSSINGS
# The lane FIFO pointers and the partitions' own synchronizers sit inside
# trg_lane and are listed in its configuration.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is synchronized once at the top before it is retimed to the top logic and to every partition"

[[crossing]]
scheme = "other"
from = ["lane*_rst_n"]
reason = "each lane reset goes straight to its partition, where it reaches only the D pin of a two-flop synchronizer on the core clock (the raw pin in test mode), so its assertion and release are in step with core_clk; the partition's own crossing check verifies that structure, which the top cannot see inside the partition"

[[crossing]]
scheme = "other"
from = ["reset_partition_q"]
to = ["u_lane*.core_rst_n"]
reason = "the retimed core reset also flushes the lane side of each partition's lane FIFO through the partition's own synchronizer"

# FAULTS
# One partition's hit ticks moved by one at its hit port, where a fault that
# only one lane sees would sit, since all four copies are one netlist.
[[fault]]
name = "phases_lane2_tick"
patch = "tests/cases/phases_lane2_tick.patch"
fails = "bench:run/test=phases"

# RELEASED VIEWS
# The committed LEF and Liberty of this level, which make views writes from the routed layout.
[[rebuilt]]
committed = "views/trg_top/trg_top.lef"
built = "build/views/trg_top/trg_top.lef"

[[rebuilt]]
committed = "views/trg_top/trg_top_*.lib"
built = "build/views/trg_top/trg_top_*.lib"

# The bench cases of the review of the changes, each caught on its own fault.
[[fault]]
name = "s2_partial_tick"
patch = "tests/cases/s2_partial_tick.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "position_edge_down"
patch = "tests/cases/position_edge_down.patch"
fails = "bench:run/test=position"

[[fault]]
name = "s1_window_long"
patch = "tests/cases/s1_window_long.patch"
fails = "bench:run/test=lane_reset"

[[fault]]
name = "s1_span_last_hit"
patch = "tests/cases/s1_span_last_hit.patch"
fails = "bench:run/test=lane_reset"

[[fault]]
name = "framer_live_reload"
patch = "tests/cases/framer_live_reload.patch"
fails = "bench:run/test=sync_error"

# The lane stop cases. A stop detector that never fires is caught in every run
# that holds stops of a multiple of four lane cycles.
[[fault]]
name = "stop_never_seen"
patch = "tests/cases/stop_never_seen.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "stop_never_seen_positions"
patch = "tests/cases/stop_never_seen.patch"
fails = "bench:run/test=phases"

[[fault]]
name = "stop_never_seen_all_lanes"
patch = "tests/cases/stop_never_seen.patch"
fails = "bench:run/test=backlog"

[[fault]]
name = "stop_never_seen_mark"
patch = "tests/cases/stop_never_seen.patch"
fails = "bench:run/test=lane_reset"

[[fault]]
name = "framer_hold_removed"
patch = "tests/cases/framer_hold_removed.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "stop_window_removed"
patch = "tests/cases/stop_window_removed.patch"
fails = "bench:run/test=phases"

[[fault]]
name = "framer_hold_one_word"
patch = "tests/cases/framer_hold_one_word.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "framer_mark_kept"
patch = "tests/cases/framer_mark_kept.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "framer_error_stays_live"
patch = "tests/cases/framer_error_stays_live.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "framer_sync_error_leaves"
patch = "tests/cases/framer_sync_error_leaves.patch"
fails = "bench:run/test=sync_error"

[[fault]]
name = "framer_stopped_not_live"
patch = "tests/cases/framer_stopped_not_live.patch"
fails = "bench:run/test=lane_reset"

[[fault]]
name = "framer_stopped_not_live_core"
patch = "tests/cases/framer_stopped_not_live.patch"
fails = "bench:run/test=core_reset"

# A held lane FIFO reader, a hit FIFO one record short and assertions on in shift, each caught by its bench case.
[[fault]]
name = "framer_holds_reader"
patch = "tests/cases/framer_holds_reader.patch"
fails = "bench:run/test=stopped_lane"

[[fault]]
name = "hit_fifo_send_not_free"
patch = "tests/cases/hit_fifo_send_not_free.patch"
fails = "bench:run/test=overflow"

[[fault]]
name = "checks_on_in_shift"
patch = "tests/cases/checks_on_in_shift.patch"
fails = "bench:run/test=core_reset"

