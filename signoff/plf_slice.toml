include = ["signoff/plf_slice.limits.toml", "signoff/plf_slice.design.toml"]
name = "plf_slice-$variant"

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/plf_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plf_slice.sdc"]

# Netlist from synthesis, the routed database of the flow's final variant
# (eco: the leaf repeaters' flavour, see flow/flow.mk), and the layout
# as the views hold it for the top, with its via cells renamed
# (scripts/gds_prefix.py), so that the top merges the layout judged here

[files]
synth = "build/plf_slice/results/asap7/plf_slice/base/1_2_yosys.v"
odb = "build/plf_slice/results/asap7/plf_slice/eco/6_final.odb"
gds = "build/plf_slice/views/plf_slice.gds"

