include = "signoff/lds_top.limits.toml"
design = "designs/lds_top.json"
patience = 4

[files]
synth = "build/lds_top/1_synth.v"
odb = "build/lds_top/6_final.odb"
gds = "build/lds_top/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "lds_partition"
lef = "build/lds_partition/abstract/lds_partition.lef"
gds = "build/lds_partition/6_final.gds"
lib = { slow = "build/lds_partition/abstract/lds_partition_ss.lib", fast = "build/lds_partition/abstract/lds_partition_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lds_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lds_top/bist.sdc"]

[[inserted]]
hold = { test_scan_enable = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; in func the scan enable and test mode are low"
