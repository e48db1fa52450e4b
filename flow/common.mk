# Flow settings common to every level

# Platform
export PLATFORM = asap7
export PLF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PLF_COMMON = $(PLF_ROOT)/flow/common

# Threshold voltages. The first one named gives the flip-flops and the clock
# buffers. SLVT is left to timing repair, and its share is checked per level.
export ASAP7_USE_VT = LVT RVT SLVT

# Macros, with their typical-only views used at both corners
export PLF_MACRO_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
export PLF_MACRO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
export ADDITIONAL_LEFS = $(foreach macro,$(PLF_MACROS),$(PLF_MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PLF_MACROS),$(PLF_MACRO_LIB_DIR)/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_SCRIPT = $(PLF_COMMON)/synth.tcl
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Scan and clock wires
export POST_FLOORPLAN_TCL = $(PLF_COMMON)/scan_swap.tcl
export PLF_PORT_BUFFER = BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG)
export LAYER_PARASITICS_FILE = $(PLF_COMMON)/layer_rc.tcl

# Floorplan
export TAPCELL_TCL = $(PLF_COMMON)/tapcell.tcl
export PDN_TCL = $(PLF_COMMON)/partition_pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO = 1 1

# Timing repair. The setup margin leaves the headroom that the 1.04 GHz ECO
# needs. The hold margin covers the few picoseconds by which hold inside a
# partition reads worse when the levels are timed flat.
export PLF_SETUP_MARGIN = 40
export SETUP_SLACK_MARGIN = $(PLF_SETUP_MARGIN)
export HOLD_SLACK_MARGIN = 10
export POST_RESIZE_TCL = $(PLF_COMMON)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PLF_COMMON)/connect_supplies.tcl
export TNS_END_PERCENT = 100

# Clock tree. The tree is built of BUFx12 alone. Leaf clusters of 10 sinks
# within 20 um kept the tree's last wires short along the strips: the
# automatic clusters of up to 30 sinks left leaf nets of 100 um and a spread
# of 125 ps among the ungated registers. The SRAM clock pins leave their net
# before the tree is built and join the register tree after it, and timing is
# repaired once the constraints are read again with the tree built.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_$(PRIMARY_VT_TAG)
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(PLF_COMMON)/cts_prepare.tcl
export POST_CTS_TCL = $(PLF_COMMON)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PLF_SDC = $(SDC_FILE)

# Routing. Detailed routing starts only with setup within 20 ps and hold met.
# Slew is repaired with 30% to spare, because nets that met the 320 ps limit
# on global-route parasitics came out up to 30% over it once routed.
export MAX_ROUTING_LAYER = M6
export SLEW_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(PLF_COMMON)/route_gate.tcl
export PLF_ROUTE_SETUP_ALLOWANCE = 20
export PLF_ROUTE_HOLD_ALLOWANCE = 0

# Final report. The stock drop analysis is left out, because it would run
# without the SRAMs' estimated 3 mW each.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export POST_FINAL_REPORT_TCL = $(PLF_COMMON)/route_report.tcl
export PLF_MACRO_POWER = 0.003
export PLF_SUPPLY_VOLTAGE = $(WC_VOLTAGE)

# Abstract views, one for each corner that signoff times
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Run control
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
