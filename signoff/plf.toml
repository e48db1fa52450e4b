include = ["signoff/plf.limits.toml", "signoff/plf_bumps.toml", "signoff/plf.design.toml"]
name = "plf-$variant"

# The top merges five hardened partitions, so every tool gets three times its
# usual time
patience = 3

[vars]
variant = "base"
slice_views = "build/plf_slice/views"
pruner_views = "build/plf_pruner/views"
results = "build/plf/results/asap7/plf/eco"
synthesis = "build/plf/results/asap7/plf/base"

[[mode]]
name = "func"
sdc = ["constraints/plf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf.sdc"]

