# plf_pruner settings of both steppings

design = "designs/plf_pruner.json"

# Partition port budgets, derived from the top floorplan in the SDC

[[timing.port]]
name = ["lk*", "red*"]
modes = ["func"]
input_pct = [0, 43]
output_pct = [0, 43]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan, swapped in after synthesis

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops are swapped in after synthesis, and the chains are stitched at placement and ordered on the clock tree."

# Coverage points that no input reaches

[[coverage.exclude]]
module = "plf_pruner_config"
text = ["default: register_data = '0;"]
reason = "The AHB-Lite slave answers pruner offsets above SWEEP_COUNT (0xA014 to 0xA01C) with ERROR, so register offsets 5 to 7 never reach the pruner."

# Spine port

[[allow]]
what = "unread_input"
names = ["upd_epoch"]
reason = "Every partition takes the whole update word of the spine. The pruner removes dead peers and needs the dead bit, never the epoch."
