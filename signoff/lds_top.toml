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
lib = { slow = "build/lds_partition/abstract/lds_partition_SS.lib", typical = "build/lds_partition/abstract/lds_partition_TT.lib", fast = "build/lds_partition/abstract/lds_partition_FF.lib" }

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

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and reach only their two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request_level", "u_reg_file.ack_level"]
reason = "four-phase handshake between reg_clk and clk, each level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.access_write", "u_reg_front.access_address", "u_reg_front.access_data", "u_reg_file.read_data"]
reason = "held words of the register handshake, loaded with the level that the synchroniser carries and held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["test_mode", "test_scan_enable"]
to = ["u_test_ctrl.u_sync.first_stage"]
reason = "test pins sampled by the test access controller for its BIST start on a rising test_mode"
