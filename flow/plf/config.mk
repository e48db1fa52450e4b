# plf flow configuration

PLF_LEVEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export DESIGN_NAME = plf
export DESIGN_NICKNAME = plf
include $(PLF_LEVEL_DIR)/../common.mk

# Detailed routing is the top's longest step (1 h 28 min on 8 threads, run
# plf-route-4), so the top runs on 12 threads, pinned, so that its runs
# repeat. The partitions keep 8.
export NUM_CORES = 12

# Sources and constraints. The partitions are black boxes, known to
# synthesis only by their Liberty views.
export VERILOG_FILES = $(PLF_ROOT)/rtl/plf_pkg.sv \
  $(PLF_ROOT)/rtl/lib/plf_sync.sv \
  $(PLF_ROOT)/rtl/lib/plf_reset_sync.sv \
  $(PLF_ROOT)/rtl/lib/plf_clock_gate.sv \
  $(sort $(wildcard $(PLF_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PLF_ROOT)/constraints/plf.sdc

# Partition views: abstract LEF, layout and one Liberty view a corner, each
# written in a session of its own
export PLF_SLICE_VIEWS ?= $(PLF_ROOT)/build/plf_slice/views
export PLF_PRUNER_VIEWS ?= $(PLF_ROOT)/build/plf_pruner/views
export ADDITIONAL_LEFS = $(PLF_SLICE_VIEWS)/plf_slice.lef $(PLF_PRUNER_VIEWS)/plf_pruner.lef
export ADDITIONAL_LIBS = $(PLF_SLICE_VIEWS)/plf_slice_slow.lib $(PLF_PRUNER_VIEWS)/plf_pruner_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLF_SLICE_VIEWS)/plf_slice_fast.lib $(PLF_PRUNER_VIEWS)/plf_pruner_fast.lib
export ADDITIONAL_GDS = $(PLF_SLICE_VIEWS)/plf_slice.gds $(PLF_PRUNER_VIEWS)/plf_pruner.gds

# Floorplan. The outline is derived from the partitions' sizes before the
# floorplan is made, and the partitions are placed by script. The pins are
# placed once the grid is built, so that M7 pins keep clear of its straps.
# The chains are stitched after global placement, through the partitions.
export PRE_FLOORPLAN_TCL = $(PLF_LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(PLF_LEVEL_DIR)/partitions.tcl
export PDN_TCL = $(PLF_LEVEL_DIR)/pdn.tcl
# M7 straps of the grid, width and pitch of each net in um. M7 is also the
# top's highest signal layer, so their share of it is judged at global
# routing.
export PLF_M7_STRAP_WIDTH ?= 0.544
export PLF_M7_STRAP_PITCH ?= 10.8
export POST_PDN_TCL = $(PLF_LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(PLF_LEVEL_DIR)/scan_chains.tcl

# Sizes in um: the channels between slices and under the slice row. Rows:
# those kept free along the north and south edges for the port buffers, and
# those that hold each partition's own registers in the channel.
#
# Every net between the top region and the rest of the block passes the
# channel where it runs between slice 0 and the pruner's west end, 13.4 um
# long. At 10 um the channel overflowed there in global routing, so it takes
# 11.8 um, which rounds up to whole rows just under the 12 um limit. Under the
# pruner the south rows also carry every jog between a port, its buffer and
# the partition pin. With 6 rows (1.62 um) global routing overflowed along
# the pruner's west end, where lookup port 0, arrival port 0 and the crossbar
# pins of slice 0 meet.
export PLF_SLICE_CHANNEL = 6.0
export PLF_SPINE_CHANNEL = 11.8
export PLF_PORT_ROWS = 12
export PLF_REGISTER_ROWS = 4

# Routing layers
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PLF_LEVEL_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PLF_LEVEL_DIR)/route_gate.tcl
# Hold is repaired at global route up to this margin (route_gate.tcl)
export PLF_ROUTE_HOLD_MARGIN = 15

# The detailed router is held to M7 before it starts, because it took M8 for
# 40 um of signal wire in a trial, where the top has only supply.
export PRE_DETAIL_ROUTE_TCL = $(PLF_LEVEL_DIR)/detail_route_layers.tcl

# Placement. The registers that serve one partition are held in the channel
# next to it before the first placement. The placer's congestion estimate
# spreads each net over its box, and most boxes at the top span partitions,
# where only M7 is free, so it reads most of the top as overflowed and
# diverges. Congestion is judged by global routing instead.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PLF_LEVEL_DIR)/regions.tcl
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree. The partitions' clock pins leave the clock net before the tree
# is built, because the tree builder balances their insertion delay with long
# strings of delay buffers (2.5 ns of them in a trial). The repair script then
# feeds them through a buffered trunk in the channel, whose long nets take a
# rule of triple width and double spacing.
export PRE_CTS_TCL = $(PLF_LEVEL_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(PLF_LEVEL_DIR)/cts_repair.tcl
# The repair script also moves each leaf buffer that stands more than half
# a cluster's diameter from its registers to their centre, puts a repeater
# halfway along a leaf that reaches a register more than PLF_LEAF_REACH um
# away, and moves port
# registers clocked more than PLF_PORT_SKEW_TARGET ps from their mean onto
# leaves of their own, each over at most PLF_PORT_LEAF_SPAN um square and
# PLF_PORT_LEAF_LOADS registers.
# Sign-off allows 30 ps from the mean.
export PLF_LEAF_REACH = 60
export PLF_LEAF_REPEATER = BUFx4_ASAP7_75t_R
export PLF_PORT_SKEW_TARGET = 20
export PLF_PORT_LEAF_SPAN = 40
export PLF_PORT_LEAF_LOADS = 16
# The scan lockup latches at the partitions take their clock from a lockup
# leaf of PLF_LOCKUP_DELAY buffers behind the partition's trunk leaf.
export PLF_LOCKUP_DELAY = 5

# Final report. The drop estimate gives each partition its estimated power,
# 3 mW for each SRAM included, and feeds the grid from bumps on M9. The bump
# map is the one that signoff/plf_bumps.toml gives the sign-off.
export POST_FINAL_REPORT_TCL = $(PLF_LEVEL_DIR)/final_report.tcl
export PLF_SLICE_POWER = 0.035
export PLF_PRUNER_POWER = 0.060
export PLF_BUMP_PITCH = 43.2
export PLF_BUMP_SIZE = 16.0
