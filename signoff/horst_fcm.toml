include = ["signoff/horst_fcm.limits.toml", "flow/horst_fcm/power_sources.toml"]
design = "designs/horst_fcm.json"

[files]
synth = "build/horst_fcm/synth/horst_fcm.v"
def = "build/horst_fcm/final/horst_fcm.def"
gds = "build/horst_fcm/final/horst_fcm.gds"

[[macro]]
name = "fcm_partition"
lef = "build/fcm_partition/abstract/fcm_partition.lef"
gds = "build/fcm_partition/final/fcm_partition.gds"
lib = { slow = "build/fcm_partition/abstract/fcm_partition_slow.lib", typical = "build/fcm_partition/abstract/fcm_partition_typ.lib", fast = "build/fcm_partition/abstract/fcm_partition_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/horst_fcm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/horst_fcm_shift.sdc"]

# scan ports in functional mode: half a period outside, as the constraints give them, so that
# the chains' end registers stay timed; chain 8 is on pclk
[[timing.port]]
name = ["scan_in[8]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[8]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.25]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"
