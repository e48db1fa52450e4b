include = ["signoff/plf_pruner.limits.toml", "signoff/plf_pruner.design.toml"]
name = "plf_pruner-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/plf_pruner.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf_pruner.sdc"]

# Netlist from synthesis, the routed database of the flow's final variant
# (eco: the port skew and hold rounds, see flow/flow.mk), and the layout as
# the views hold it for the top, with its via cells renamed
# (scripts/gds_prefix.py), so that the top merges the layout judged here

[files]
synth = "build/plf_pruner/results/asap7/plf_pruner/base/1_2_yosys.v"
odb = "build/plf_pruner/results/asap7/plf_pruner/eco/6_final.odb"
gds = "build/plf_pruner/views/plf_pruner.gds"

