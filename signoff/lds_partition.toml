include = "signoff/lds_partition.limits.toml"
design = "designs/lds_partition.json"
patience = 2

[files]
synth = "build/lds_partition/1_synth.v"
odb = "build/lds_partition/6_final.odb"
gds = "build/lds_partition/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/lds_partition/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lds_partition/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/lds_partition/bist.sdc"]

[[inserted]]
hold = { test_scan_enable = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; in func the scan enable and test mode are low"
