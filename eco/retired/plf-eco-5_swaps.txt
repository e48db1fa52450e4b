# Retired: the final ECO's list of run plf-eco-5 (commit 8a6479f), whose
# layout was replaced after the RTL mends of commit 251c2ee. It is kept as
# it ran, outside the build and CI. flow/plf_eco/eco_swaps.txt holds the
# swaps that the present layout takes.
#
# Threshold-voltage swaps of the top's final ECO (flow/plf_eco/eco_final.tcl),
# one instance and its new master a line. A swap changes the flavour of a
# cell and keeps its footprint, so it needs no new wire. The swaps below mend
# hold misses on the routed top, or move a partition's clock on the routed
# trunk. As a gate ECO, it is signed off again in full: equivalence, setup and
# hold in every mode and corner, layout and power ("ECO Regression and
# Release", the table of minimum regression).
#
# The three swaps of run plf-route-4 mended hold misses of that layout; the
# top was built again from its floorplan after it. Since run plf-route-8 the
# final ECO's hold round (eco/vt_swap.tcl, flow/top_eco.mk) finds and swaps
# such cells itself on each new layout, and the list stays for a swap that
# sign-off calls for beyond the round.
#
# Run plf-eco-2 (the layout of run plf-route-10): sign-off's hold at FF
# failed at u_liveness.quiet_met[60] by 1.37 ps, from count[972], and by
# 0.64 ps from count[971], after the hold round had swapped every other
# cell of both paths to R. The round did not take the launching registers,
# which carry 59.3 ps of setup at SS. Both take the R flavour, which gained
# only 0.15 ps, so the launch clock of bank 7's registers, which reaches
# them 107 ps before the capturing register's, takes the R flavour on its
# two buffers below the bank's clock gate (setup through them 218 ps and
# more at SS).
# These four swaps were:
#   u_liveness.count[972]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
#   u_liveness.count[971]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R
#   clkbuf_2_2_0_u_liveness.g_bank[7].bank_clk BUFx12_ASAP7_75t_R
#   clkbuf_4_8__f_u_liveness.g_bank[7].bank_clk BUFx12_ASAP7_75t_R
#
# Run plf-route-11 rebuilt the top from its clock tree, with the register
# tree behind a delay buffer, so the list starts over on its layout.
#
# Run plf-eco-3: the flat timing at FF failed hold from u_slice2's
# u_table.drain_peer[1] and [2] into u_spine.drain_peer_capture[13] and
# [14] (-2.8 and -0.7 ps), where sign-off, through the slice's view, read
# +6.7 and +8.7 ps. The only top cell on each path is an AND2x2 that is R
# already, and both capturing registers are clocked about 60 ps after the
# top's mean at FF. Their two clock leaves take the SL flavour and the two
# registers the R flavour, which their hold time favours: +5.8 and +5.3 ps
# through the views, with at least 339 ps of setup left at SS, while the
# top's worst hold and setup moved by at most 0.02 ps.
clkbuf_leaf_93_clk_regs BUFx12_ASAP7_75t_SL
clkbuf_leaf_95_clk_regs BUFx12_ASAP7_75t_SL
u_spine.drain_peer_capture[13]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R
u_spine.drain_peer_capture[14]$_SDFF_PN0_ SDFHx1_ASAP7_75t_R

# Run plf-eco-4: the trunk's delay buffers were set on placement parasitics.
# Routed and timed flat (make clock-report, run trial-0.9615-8), the flip-flops
# of u_slice0 and u_slice1 are clocked 19 ps after the top's registers at SS
# and 17 ps at FF, and the pruner's 31 and 10 ps, where the port budgets
# count from the top's registers. So the north request headers into the two
# western slices had the least hold at FF (+1.1 ps flat), with no top cell
# on them left to slow. The west branch, the two western leaves, the
# pruner's branch, leaf and three delay buffers take the SL flavour. The
# flat timing with the swaps applied by replace_cell (sta on sign-off's
# netlists and parasitics of run plf-eco-4, not committed) read, in ps:
#   hold at FF into u_slice0 / u_slice1 / u_pruner    +1.4 / +1.1 / +3.8 to +8.0 / +7.9 / +9.0
#   setup at SS from the top into u_slice0 / u_slice1  +84.5 / +65.6 to +65.8 / +46.8
#   worst hold at FF, all levels                      +1.1 to +1.8 (u_slice2 into u_spine)
#   worst setup at SS, all levels                     +25.1, unchanged
clock_trunk_west BUFx12_ASAP7_75t_SL
clock_trunk_u_slice0 BUFx12_ASAP7_75t_SL
clock_trunk_u_slice1 BUFx12_ASAP7_75t_SL
clock_trunk_middle BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_0 BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_1 BUFx12_ASAP7_75t_SL
clock_trunk_u_pruner_delay_2 BUFx12_ASAP7_75t_SL
