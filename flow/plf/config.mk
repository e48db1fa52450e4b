# plf flow configuration

PLF_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_NAME = plf
export DESIGN_NICKNAME = plf
include $(PLF_LEVEL_DIR)/../common.mk

# Sources and constraints. The partitions are black boxes, known to
# synthesis only by their Liberty views.
export VERILOG_FILES = $(PLF_ROOT)/rtl/plf_pkg.sv \
  $(PLF_ROOT)/rtl/lib/plf_sync.sv \
  $(PLF_ROOT)/rtl/lib/plf_reset_sync.sv \
  $(PLF_ROOT)/rtl/lib/plf_clock_gate.sv \
  $(sort $(wildcard $(PLF_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PLF_ROOT)/constraints/plf.sdc

# Partition views: abstract LEF and one Liberty view a corner, each written
# in a session of its own
export PLF_SLICE_VIEWS ?= $(PLF_ROOT)/build/plf_slice/results/asap7/plf_slice/base
export PLF_PRUNER_VIEWS ?= $(PLF_ROOT)/build/plf_pruner/results/asap7/plf_pruner/base
export ADDITIONAL_LEFS = $(PLF_SLICE_VIEWS)/plf_slice.lef $(PLF_PRUNER_VIEWS)/plf_pruner.lef
export ADDITIONAL_LIBS = $(PLF_SLICE_VIEWS)/plf_slice_slow.lib $(PLF_PRUNER_VIEWS)/plf_pruner_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLF_SLICE_VIEWS)/plf_slice_fast.lib $(PLF_PRUNER_VIEWS)/plf_pruner_fast.lib

# Floorplan. The outline is derived from the partitions' sizes before the
# floorplan is made, and the partitions are placed by script. The pins are
# placed once the grid is built, so that M7 pins keep clear of its straps.
# The chains are stitched later, through the partitions.
export PRE_FLOORPLAN_TCL = $(PLF_LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(PLF_LEVEL_DIR)/partitions.tcl
export PDN_TCL = $(PLF_LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(PLF_LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL =

# Sizes in um: the channels between slices and under the slice row. Rows:
# those kept free along the north and south edges for the port buffers, and
# those that hold each partition's own registers in the channel.
export PLF_SLICE_CHANNEL = 6.0
export PLF_SPINE_CHANNEL = 10.0
export PLF_PORT_ROWS = 6
export PLF_REGISTER_ROWS = 4

# Routing layers
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PLF_LEVEL_DIR)/fastroute.tcl

# Placement. The registers that serve one partition are held in the channel
# next to it before the first placement. The placer's congestion estimate
# spreads each net over its box, and most boxes at the top span partitions,
# where only M7 is free, so it reads most of the top as overflowed and
# diverges. Congestion is judged by global routing instead.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PLF_LEVEL_DIR)/regions.tcl
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0
