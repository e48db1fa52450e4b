# plf_slice flow configuration

PLF_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_NAME = plf_slice
export DESIGN_NICKNAME = plf_slice
export PLF_MACROS = fakeram7_256x32 fakeregfile_128x64
include $(PLF_LEVEL_DIR)/../common.mk

# Sources and constraints
export VERILOG_FILES = $(PLF_ROOT)/rtl/plf_pkg.sv \
  $(PLF_ROOT)/rtl/lib/plf_clock_gate.sv \
  $(PLF_ROOT)/rtl/lib/plf_region_ram.sv \
  $(PLF_ROOT)/rtl/lib/plf_payload_rf.sv \
  $(sort $(wildcard $(PLF_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PLF_ROOT)/constraints/plf_slice.sdc

# Floorplan. The core holds the placed scan netlist's 3,364 um2 of cells at
# 96 entries, with 20% of growth through repair and the clock tree, and the
# macros' 913 um2 at 54%: 9,170 um2. It keeps the slices' pitch along the
# top's row (138.24 um wide) and takes 242 rows. The north edge of the core
# lies on a multiple of both the row height and the M4 pitch (2.16 um), so
# that the macros stand flush with it with their pins on track.
export PLF_UTILIZATION = 54

export DIE_AREA = 0 0 140.4 68.58
export CORE_AREA = 1.08 1.62 139.32 66.96
export FOOTPRINT_TCL = $(PLF_LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLF_LEVEL_DIR)/macros.tcl

# Placement, with the scan chains stitched by location. The partition has one
# clock, so its chains need no lockup latches.
export POST_GLOBAL_PLACE_TCL = $(PLF_COMMON)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Clock tree: a repeater halfway along each leaf that reaches a register more
# than PLF_LEAF_REACH um from its driver, before the common repair
export POST_CTS_TCL = $(PLF_LEVEL_DIR)/cts_repair.tcl
export PLF_LEAF_REACH = 60
export PLF_LEAF_REPEATER = BUFx4_ASAP7_75t_R

# Detailed routing is the slice's longest step (2 h 26 min on 8 threads, run
# plf_slice-route-2), so it runs on 12 threads, pinned, so that its runs
# repeat. The pruner keeps 8.
export NUM_CORES = 12
