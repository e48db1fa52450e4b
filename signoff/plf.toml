include = "signoff/plf.limits.toml"
design = "design.json"
name = "plf-$variant"

[vars]
variant = "base"
slice_views = "build/plf_slice/views"
pruner_views = "build/plf_pruner/views"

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
lib = { slow = "$slice_views/plf_slice_slow.lib", fast = "$slice_views/plf_slice_fast.lib" }

[[macro]]
name = "plf_pruner"
lef = "$pruner_views/plf_pruner.lef"
gds = "$pruner_views/plf_pruner.gds"
lib = { slow = "$pruner_views/plf_pruner_slow.lib", fast = "$pruner_views/plf_pruner_fast.lib" }
