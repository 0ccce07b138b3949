include = "signoff/fcm_partition.limits.toml"
design = "designs/fcm_partition.json"

[files]
synth = "build/fcm_partition/synth/fcm_partition.v"
def = "build/fcm_partition/final/fcm_partition.def"
gds = "build/fcm_partition/final/fcm_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcm_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcm_partition_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the layout flow"
