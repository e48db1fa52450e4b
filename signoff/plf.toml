include = ["signoff/plf.limits.toml", "signoff/plf_bumps.toml"]
design = "design.json"
name = "plf-$variant"

# The top merges five hardened partitions, so every tool gets three times its
# usual time
patience = 3

[vars]
variant = "base"
slice_views = "build/plf_slice/views"
pruner_views = "build/plf_pruner/views"
results = "build/plf/results/asap7/plf/base"

[[mode]]
name = "func"
sdc = ["constraints/plf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf.sdc"]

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

# Partitions, by the views that each level's flow writes after routing

[[macro]]
name = "plf_slice"
lef = "$slice_views/plf_slice.lef"
gds = "$slice_views/plf_slice.gds"
lib = { slow = "$slice_views/plf_slice_slow.lib", typical = "$slice_views/plf_slice_typ.lib", fast = "$slice_views/plf_slice_fast.lib" }

[[macro]]
name = "plf_pruner"
lef = "$pruner_views/plf_pruner.lef"
gds = "$pruner_views/plf_pruner.gds"
lib = { slow = "$pruner_views/plf_pruner_slow.lib", typical = "$pruner_views/plf_pruner_typ.lib", fast = "$pruner_views/plf_pruner_fast.lib" }

# Netlist, routed database and layout from the level's flow, with the
# partitions' layouts merged

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Scan, swapped in after synthesis

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's flip-flops are swapped for scan flip-flops after synthesis, with their scan enable on scan_en."

# Coverage points that no input reaches

[[coverage.exclude]]
module = "plf_slice_response"
text = ["end else if (check_word_hits && (word_dead || word_epoch != check_rsp.epoch)) begin"]
reason = "A response waits in the check stage only while it passes, and a word with dead = 1 for its peer makes it fail and leave in that cycle. The epoch of a peer changes only in such a word, and a passing response carries the current epoch, so no word reaches this branch."

[[coverage.exclude]]
module = "plf_pruner_config"
text = ["default: register_data = '0;"]
reason = "The AHB-Lite slave answers pruner offsets above SWEEP_COUNT (0xA014 to 0xA01C) with ERROR, so register offsets 5 to 7 never reach the pruner."

# Lockup latches on the scan chains

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each fabric scan chain has a lockup latch at every partition boundary, so that the hold check between the clock trees of two levels is met in shift mode."
