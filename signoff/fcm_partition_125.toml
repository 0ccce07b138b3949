include = "signoff/fcm_partition_125.limits.toml"
design = "designs/fcm_partition_125.json"

# the partition is tested by the top's bench, which also holds the top's SRAMs
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[files]
synth = "build/fcm_partition_125/synth/fcm_partition.v"
def = "build/fcm_partition_125/final/fcm_partition.def"
gds = "build/fcm_partition_125/final/fcm_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcm_partition_125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcm_partition_125_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no synchronizer for test mode to bypass, so the port only keeps its interface equal to the top's"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"

# port budgets, derived from the top's in the timing budgets document
[[timing.port]]
name = ["compare_record*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["capture_enable", "cycle_clear", "freeze", "history_read", "history_select", "history_address*", "reg_write", "reg_read", "reg_address*", "reg_wdata*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["level_flag*", "level_count*", "history_data*", "reg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# power over the power-virus window of the workload run
[power]
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# the grade's own targets: at most 5% more placed cells than release 1.3's 15,509
[[goal]]
figure = "placed_cells"
max = 16284
