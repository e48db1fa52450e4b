include = "signoff/plf_pruner.limits.toml"
design = "designs/plf_pruner.json"
name = "plf_pruner-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/plf_pruner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf_pruner.sdc"]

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

# Netlist and routed database from the level's flow, and the layout as the
# views hold it for the top, with its via cells renamed
# (scripts/gds_prefix.py), so that the top merges the layout judged here

[files]
synth = "build/plf_pruner/results/asap7/plf_pruner/base/1_2_yosys.v"
odb = "build/plf_pruner/results/asap7/plf_pruner/base/6_final.odb"
gds = "build/plf_pruner/views/plf_pruner.gds"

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
