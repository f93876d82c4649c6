include = "signoff/yamuna_txll.limits.toml"
name = "yamuna_txll-revc"
design = "eco/design.json"

[files]
synth = "build/revc/synth.v"
odb = "build/revc/6_final.odb"
gds = "build/revc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the eight chains are stitched after global placement"

[[timing.offset]]
name = ["u_lane*.lane_data*", "u_lane*.lane_valid*"]
reason = "the lane registers hang on the east trunk at about 220 ps, ahead of the other registers, so that lane data lands in the window of the lane clock that each lane forwards from its own pin; the block specification (clock tree plan) allows them 219.3 ps at most"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and CTRL, the only writable register, uses write bits 0, 1 and 15 to 8 alone"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted and released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers, so in shift the reset ports drive the synchronous resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_request_q", "u_apb_regs.ctrl_ack_q", "u_apb_regs.ctrl_stale_q", "u_apb_regs.snapshot_request_q", "u_apb_regs.snapshot_ack_q", "u_core_reset.synced_rst_n"]
reason = "request and acknowledge levels of the CTRL and snapshot handshakes, and the core reset status, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.ctrl_send_q", "u_apb_regs.snapshot_q"]
reason = "CTRL value and counter snapshot, held stable from request to acknowledge and loaded by the synchronised handshake"

# hand-off views of revision C, written by make revc-handoff and copied to views/revc/
# by make revc-update-views
[[rebuilt]]
committed = "views/revc/yamuna_txll.lef"
built = "build/revc/handoff/yamuna_txll.lef"

[[rebuilt]]
committed = "views/revc/yamuna_txll_*.lib"
built = "build/revc/handoff/yamuna_txll_*.lib"

# Bumps on a 40 um array: VDD at (20 + 40i, 20 + 40j), VSS at (40 + 40i, 40 + 40j).
# Each bump touches its M9 strap at its centre and 6 um either side along the strap.
# The VDD bumps of the row at y = 100 um stand over the north edge of the 97.2 um die,
# so only their point 6 um south of the centre lies on the block's straps.
[power]
mode = "func"
from_ns = "workload_from_ns"       # the 1,000 cycles of sustained traffic that the bench counts
to_ns = "workload_to_ns"
sources.VDD = [
    ["M9", 20.0, 14.0], ["M9", 20.0, 20.0], ["M9", 20.0, 26.0], ["M9", 20.0, 54.0], ["M9", 20.0, 60.0], ["M9", 20.0, 66.0],
    ["M9", 60.0, 14.0], ["M9", 60.0, 20.0], ["M9", 60.0, 26.0], ["M9", 60.0, 54.0], ["M9", 60.0, 60.0], ["M9", 60.0, 66.0],
    ["M9", 100.0, 14.0], ["M9", 100.0, 20.0], ["M9", 100.0, 26.0], ["M9", 100.0, 54.0], ["M9", 100.0, 60.0], ["M9", 100.0, 66.0],
    ["M9", 140.0, 14.0], ["M9", 140.0, 20.0], ["M9", 140.0, 26.0], ["M9", 140.0, 54.0], ["M9", 140.0, 60.0], ["M9", 140.0, 66.0],
    ["M9", 180.0, 14.0], ["M9", 180.0, 20.0], ["M9", 180.0, 26.0], ["M9", 180.0, 54.0], ["M9", 180.0, 60.0], ["M9", 180.0, 66.0],
    ["M9", 20.0, 94.0], ["M9", 60.0, 94.0], ["M9", 100.0, 94.0], ["M9", 140.0, 94.0], ["M9", 180.0, 94.0],
]
sources.VSS = [
    ["M9", 40.0, 34.0], ["M9", 40.0, 40.0], ["M9", 40.0, 46.0], ["M9", 40.0, 74.0], ["M9", 40.0, 80.0], ["M9", 40.0, 86.0],
    ["M9", 80.0, 34.0], ["M9", 80.0, 40.0], ["M9", 80.0, 46.0], ["M9", 80.0, 74.0], ["M9", 80.0, 80.0], ["M9", 80.0, 86.0],
    ["M9", 120.0, 34.0], ["M9", 120.0, 40.0], ["M9", 120.0, 46.0], ["M9", 120.0, 74.0], ["M9", 120.0, 80.0], ["M9", 120.0, 86.0],
    ["M9", 160.0, 34.0], ["M9", 160.0, 40.0], ["M9", 160.0, 46.0], ["M9", 160.0, 74.0], ["M9", 160.0, 80.0], ["M9", 160.0, 86.0],
    ["M9", 200.0, 34.0], ["M9", 200.0, 40.0], ["M9", 200.0, 46.0], ["M9", 200.0, 74.0], ["M9", 200.0, 80.0], ["M9", 200.0, 86.0],
]

# Revision C is wired in metal on release 1.3's final database, which make builds in
# build/flow before the change runs in build/revc. The base layers and the supply
# layers above M7 stay as they are.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "revision C uses spare cells placed in release 1.3 and changes only the signal layers M1 to M7 and vias V1 to V6"

# goals of the change, predicted in the specification (Revision C, Predicted change)
# before its first run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

# faults in revision C's new logic, which a random mutant draw seldom reaches; each is
# planted in the patched copies and must fail the bench
[[fault]]
name = "revc_term_stuck_0"
build = "bash tests/faults/revision_c.sh term_stuck_0"
fails = "bench"

[[fault]]
name = "revc_term_stuck_1"
build = "bash tests/faults/revision_c.sh term_stuck_1"
fails = "bench"

[[fault]]
name = "revc_stall_dropped"
build = "bash tests/faults/revision_c.sh stall_dropped"
fails = "bench"

[[fault]]
name = "revc_tx_enable_dropped"
build = "bash tests/faults/revision_c.sh tx_enable_dropped"
fails = "bench"

[[fault]]
name = "revc_message_dropped"
build = "bash tests/faults/revision_c.sh message_dropped"
fails = "bench"

[[fault]]
name = "revc_owed_dropped"
build = "bash tests/faults/revision_c.sh owed_dropped"
fails = "bench"

[[fault]]
name = "revc_returns_dropped"
build = "bash tests/faults/revision_c.sh returns_dropped"
fails = "bench"

[[fault]]
name = "revc_revision_wrong"
build = "bash tests/faults/revision_c.sh revision_wrong"
fails = "bench"
