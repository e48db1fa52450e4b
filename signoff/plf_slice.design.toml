# plf_slice settings of both steppings

design = "designs/plf_slice.json"

# Partition port budgets, derived from the top floorplan in the SDC

[[timing.port]]
name = ["pg*"]
modes = ["func"]
input_pct = [0, 38]
output_pct = [0, 38]

[[timing.port]]
name = ["xb*"]
modes = ["func"]
input_pct = [0, 44.5]
output_pct = [0, 44.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# Scan, swapped in after synthesis

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flip-flops are swapped in after synthesis, and the chains are stitched at placement and ordered on the clock tree."

# Coverage points that no input reaches

[[coverage.exclude]]
module = "plf_slice_response"
text = ["end else if (check_word_hits && (word_dead || word_epoch != check_rsp.epoch)) begin"]
reason = "A response waits in the check stage only while it passes, and a word with dead = 1 for its peer makes it fail and leave in that cycle. The epoch of a peer changes only in such a word, and a passing response carries the current epoch, so no word reaches this branch."

# Header fields that the specification ignores

[[allow]]
what = "unread_input"
names = ["pg_req_hdr[32]", "pg_req_hdr[33]", "pg_req_hdr[34]", "pg_req_hdr[35]", "pg_req_hdr[36]", "pg_req_hdr[37]", "pg_req_hdr[38]", "pg_req_hdr[39]", "pg_req_hdr[40]", "pg_req_hdr[41]", "pg_req_hdr[42]", "pg_req_hdr[43]", "pg_req_hdr[44]", "pg_req_hdr[45]", "pg_req_hdr[46]", "pg_req_hdr[47]", "pg_req_hdr[48]"]
reason = "The slice writes the peer, epoch and index fields (bits 48:32) of every request header it forwards, so the requester's values of those bits are never read."

[[allow]]
what = "unread_input"
names = ["xb_rsp_hdr[3]", "xb_rsp_hdr[11]", "xb_rsp_hdr[12]", "xb_rsp_hdr[13]", "xb_rsp_hdr[14]", "xb_rsp_hdr[15]", "xb_rsp_hdr[26]", "xb_rsp_hdr[27]", "xb_rsp_hdr[28]", "xb_rsp_hdr[29]", "xb_rsp_hdr[30]", "xb_rsp_hdr[31]"]
reason = "Bit 3 of the remote status and bits 15:11 and 31:26 of a response header from the crossbar are ignored by the specification."
