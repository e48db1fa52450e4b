# plf_pruner flow configuration

PLF_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_NAME = plf_pruner
export DESIGN_NICKNAME = plf_pruner
export PLF_MACROS = fakeram7_128x64 fakeregfile_64x64
include $(PLF_LEVEL_DIR)/../common.mk

# Sources and constraints
export VERILOG_FILES = $(PLF_ROOT)/rtl/plf_pkg.sv \
  $(PLF_ROOT)/rtl/lib/plf_clock_gate.sv \
  $(PLF_ROOT)/rtl/lib/plf_group_ram.sv \
  $(PLF_ROOT)/rtl/lib/plf_reduction_rf.sv \
  $(sort $(wildcard $(PLF_ROOT)/rtl/pruner/*.sv))
export SDC_FILE = $(PLF_ROOT)/constraints/plf_pruner.sdc

# Floorplan. The scan netlist's 3,170 um2 of cells, with 20% of growth
# through repair and the clock tree, and the macros' 3,357 um2 fill 14,600 um2
# at 48%, a strip 35.64 um tall. Global routing of that strip did not clear
# its overflow, because the crossbar's buses run along the strip and use the
# horizontal layers alone. The strip is therefore 52.92 um tall (run
# plf_pruner-route-1), which routed with M6 at 37% and leaves the
# specification's 48% unmet.
export PLF_UTILIZATION = 48

export DIE_AREA = 0 0 452.70 52.92
export CORE_AREA = 1.08 2.16 451.62 51.84
export FOOTPRINT_TCL = $(PLF_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLF_LEVEL_DIR)/macros.tcl

# Pitch of the slices along their row, for the lookup pins under each slice
export PLF_SLICE_PITCH = 146.4

# Placement, with the scan chains stitched by location. The partition has one
# clock, so its chains need no lockup latches.
export POST_GLOBAL_PLACE_TCL = $(PLF_COMMON)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Clock tree. A register that the tree builder left on a branch net, or more
# than a cluster's diameter and three times the leaf's median distance from
# its leaf buffer, moves to the nearest leaf buffer of its own clock before
# the common repair. A leaf takes at most two such registers over the ten
# that it was built for.
export POST_CTS_TCL = $(PLF_LEVEL_DIR)/cts_repair.tcl
# A register or clock gate more than PLF_LEAF_REACH um from its clock driver
# moves behind a repeater halfway along the wire. The access clock gate of
# the configuration port stood 107 um from its leaf buffer, with 125 ps of
# clock slew at TT, and clocked its registers so late that inputs missed
# hold at FF (run plf_pruner-route-6).
export PLF_LEAF_REACH = 60
export PLF_LEAF_REPEATER = BUFx4_ASAP7_75t_L
# Hold is repaired up to 20 ps, because the flow's 10 ps at global route
# ended at -4.1 ps in sign-off (run plf_pruner-route-6).
export HOLD_SLACK_MARGIN = 20
export PLF_CLOCK_REHOME_REACH = $(CTS_CLUSTER_DIAMETER)
export PLF_CLOCK_REHOME_RATIO = 3
export PLF_CLOCK_REHOME_EXTRA = 2
