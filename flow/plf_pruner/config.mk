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

# Floorplan. The core holds the scan netlist's 3,170 um2 of cells, with 20% of
# growth through repair and the clock tree, and the macros' 3,357 um2 at 48%:
# 14,600 um2. 120 rows (32.4 um) hold the 28 um masks and put both core edges
# on the M4 pitch, so the strip is 450.5 um long.
# Utilization target on the final database, the specification's
export PLF_UTILIZATION = 48

export DIE_AREA = 0 0 452.70 35.64
export CORE_AREA = 1.08 2.16 451.62 34.56
export FOOTPRINT_TCL = $(PLF_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLF_LEVEL_DIR)/macros.tcl

# Pitch of the slices along their row, for the lookup pins under each slice
export PLF_SLICE_PITCH = 146.4

# Placement, with the scan chains stitched by location. The partition has one
# clock, so its chains need no lockup latches.
export POST_GLOBAL_PLACE_TCL = $(PLF_COMMON)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
