# Synthesis without SLVT

# ABC maps about a third of the cells to SLVT when it may, against the
# specification's cap of 28% per level. Synthesis therefore maps to LVT and RVT
# only, and timing repair adds SLVT where a path needs it.
set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl
