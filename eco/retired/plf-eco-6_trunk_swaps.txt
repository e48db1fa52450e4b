# Threshold-voltage swaps of the top's final ECO (flow/plf_eco/eco_final.tcl),
# one instance and its new master a line. A swap changes the flavour of a
# cell and keeps its footprint, so it needs no new wire. As a gate ECO, it is
# signed off again in full: equivalence, setup and hold in every mode and
# corner, layout and power ("ECO Regression and Release", the table of
# minimum regression). The final ECO's hold round (eco/vt_swap.tcl) finds
# and swaps hold cells itself, so this list holds only what the round can't
# choose.
#
# The trunk's delay buffers are set on placement parasitics. Routed and timed
# flat, the flip-flops of u_slice0, u_slice1 and u_pruner were clocked 17 to
# 31 ps after the top's registers, from which the port budgets count, and
# the north request headers into the western slices had the least hold at
# FF. The west branch, the two western leaves, the pruner's branch, leaf and
# three delay buffers take the SL flavour. The trunk and its delay buffers
# are laid by flow/plf/cts_repair.tcl on the same floorplan on every build,
# so the same swaps serve each layout while the partitions' clock views stay
# close; make clock-report gives the balance that results.
clock_trunk_west BUFx12_ASAP7_75t_SL
clock_trunk_u_slice0 BUFx12_ASAP7_75t_SL
clock_trunk_u_slice1 BUFx12_ASAP7_75t_SL
clock_trunk_middle BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_0 BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_1 BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_2 BUFx12_ASAP7_75t_SL
