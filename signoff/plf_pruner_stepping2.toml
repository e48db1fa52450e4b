# plf_pruner, second stepping
#
# The fabric clock runs at 961.5 ps (1.04 GHz). The stepping is a timing ECO
# on the base's routed pruner (eco/vt_swap.tcl): cells on failing paths take
# a faster threshold voltage of the same footprint, so the netlist's
# function, the placement, the clock tree and every wire stay as they were.

include = ["signoff/plf_pruner.limits.toml", "signoff/plf_pruner.design.toml"]
name = "plf_pruner-$variant"

[vars]
variant = "stepping2"

[[mode]]
name = "func"
sdc = ["constraints/plf_pruner.sdc"]
vars = { PLF_PERIOD = "961.5" }

[[mode]]
name = "shift"
sdc = ["constraints/plf_pruner.sdc"]
vars = { PLF_PERIOD = "961.5" }

# The workload runs the fabric clock at the stepping's period

[power]
workload = "test=workload +period_ns=0.9615"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9615
uncertainty_ns = [0.008, 0.030]

# Frozen netlist from synthesis, the ECO's routed database, and the layout
# as the stepping's views hold it for the top

[files]
synth = "build/plf_pruner/results/asap7/plf_pruner/base/1_2_yosys.v"
odb = "build/plf_pruner/results/asap7/plf_pruner/stepping2/6_final.odb"
gds = "build/plf_pruner/views-stepping2/plf_pruner.gds"

# The round may change no cell, and its database is then the base's own, so
# the comparison starts from the DEF of the base's final variant

[frozen]
start = "build/plf_pruner/results/asap7/plf_pruner/eco/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "The second stepping changes only the threshold voltage of data-path cells, each swapped for a cell of the same footprint and pins, so the function, the placement, the clock tree and the wiring of the base are kept."

# Stepping targets: the period, and at most 4% of the cells changed

[[goal]]
figure = "period_clk_ns"
max = 0.9615

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0
