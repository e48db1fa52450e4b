# plf, second stepping
#
# The fabric clock runs at 961.5 ps (1.04 GHz). The stepping is a timing ECO
# on the base's routed top (eco/vt_swap.tcl) with the partitions' views of
# their own second stepping: cells on failing paths take a faster threshold
# voltage of the same footprint, so the netlist's function, the placement,
# the clock tree and every wire stay as they were.

include = ["signoff/plf.limits.toml", "signoff/plf_bumps.toml", "signoff/plf.design.toml"]
name = "plf-$variant"
patience = 3

[vars]
variant = "stepping2"
slice_views = "build/plf_slice/views-stepping2"
pruner_views = "build/plf_pruner/views-stepping2"
results = "build/plf/results/asap7/plf/stepping2"
synthesis = "build/plf/results/asap7/plf/base"

[[mode]]
name = "func"
sdc = ["constraints/plf.sdc"]
vars = { PERIOD = "961.5" }

[[mode]]
name = "shift"
sdc = ["constraints/plf.sdc"]
vars = { PERIOD = "961.5" }

# The workload runs the fabric clock at the stepping's period

[power]
workload = "test=workload +period_ns=0.9615"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9615
uncertainty_ns = [0.008, 0.030]

# The round may change no cell, and its database is then the base's own, so
# the comparison starts from the base's DEF

[frozen]
start = "build/plf/results/asap7/plf/eco/6_final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
reason = "The second stepping changes only the threshold voltage of data-path cells, each swapped for a cell of the same footprint and pins, so the function, the placement, the clock tree and the wiring of the base are kept."

# Stepping targets: the period, and at most 4% of the cells changed

[[goal]]
figure = "period_clk_ns"
max = 0.9615

[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 4.0
