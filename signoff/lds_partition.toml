include = "signoff/lds_partition.limits.toml"
design = "designs/lds_partition.json"
patience = 2

[files]
synth = "build/lds_partition/1_synth.v"
odb = "build/lds_partition/6_final.odb"
gds = "build/lds_partition/6_final.gds"

# port budgets, as the partition's constraints set them (the specification, Partition port budgets)
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "test_scan_*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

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
