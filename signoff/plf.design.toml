# plf settings of both steppings

design = "design.json"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Partitions, by the views that each level's flow writes after routing

[[macro]]
name = "plf_slice"
lef = "$slice_views/plf_slice.lef"
gds = "$slice_views/plf_slice.gds"
lib = { slow = "$slice_views/plf_slice_slow.lib", typical = "$slice_views/plf_slice_typ.lib", fast = "$slice_views/plf_slice_fast.lib" }

[[macro]]
name = "plf_pruner"
lef = "$pruner_views/plf_pruner.lef"
gds = "$pruner_views/plf_pruner.gds"
lib = { slow = "$pruner_views/plf_pruner_slow.lib", typical = "$pruner_views/plf_pruner_typ.lib", fast = "$pruner_views/plf_pruner_fast.lib" }

# Netlist from the level's synthesis, and the routed database and layout of
# its final ECO (make final-eco-plf), with the partitions' layouts merged

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Scan, swapped in after synthesis

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "plf_slice/scan_in*" = 0, "plf_pruner/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The top's flip-flops are swapped for scan flip-flops after synthesis, with their scan enable on scan_en, and the chains are stitched through the partitions: each partition's scan inputs, tied low in the RTL, are driven by the chain that enters it, and are read only in shift, so functional mode compares them held low."

# Coverage points that no input reaches

[[coverage.exclude]]
module = "plf_slice_response"
text = ["end else if (check_word_hits && (word_dead || word_epoch != check_rsp.epoch)) begin"]
reason = "A response waits in the check stage only while it passes, and a word with dead = 1 for its peer makes it fail and leave in that cycle. The epoch of a peer changes only in such a word, and a passing response carries the current epoch, so no word reaches this branch."

[[coverage.exclude]]
module = "plf_pruner_config"
text = ["default: register_data = '0;"]
reason = "The AHB-Lite slave answers pruner offsets above SWEEP_COUNT (0xA014 to 0xA01C) with ERROR, so register offsets 5 to 7 never reach the pruner."

# AHB-Lite inputs that the specification leaves unused

[[allow]]
what = "unread_input"
names = ["ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "Only bits 15:0 of the address are decoded (interface specification, Ports and Address map); the upper bits are ignored, and the bench writes TIMEOUT through such an alias."

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*"]
reason = "The unit does not use ahb_hburst or ahb_hprot: every beat is decoded alone and no protection level is checked (interface specification, Ports)."

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "A transfer is taken when ahb_htrans[1] is 1 (NONSEQ or SEQ); IDLE and BUSY, which differ only in bit 0, both get the zero-wait OKAY of an idle beat, as AHB-Lite asks of a slave."

# Clock-domain crossings and asynchronous resets (plan, Clocks and resets)

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.tick_level"]
modes = ["func"]
reason = "The timebase tick is a level that toggles once per microsecond in the reference domain and is taken into the fabric domain through the two-flop synchroniser u_tick_sync; the fabric side detects its edges, so one toggle is one tick."

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_reference_reset.meta", "u_reference_reset.rst_n_out"]
modes = ["func"]
reason = "ref_rst_n is asserted asynchronously and released through the two-flop reset synchroniser of the reference domain."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_fabric_reset.meta", "u_fabric_reset.rst_n_out"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchroniser of the fabric domain."

# Lockup latches on the scan chains

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each fabric scan chain has a lockup latch at every partition boundary, so that the hold check between the clock trees of two levels is met in shift mode."
