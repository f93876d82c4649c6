include = "signoff/yamuna_txll.limits.toml"
name = "yamuna_txll-eco1"
design = "eco/design.json"

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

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
reason = "the lane registers hang on the east trunk at about 220 ps, ahead of the other registers, so that lane data lands in the window of the lane clock that each lane forwards from its own pin; the block specification (clock tree plan) allows them 235 ps at most"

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

# hand-off views of the ECO database, written by make eco-handoff and copied to
# views/eco1/ by make eco-update-views
[[rebuilt]]
committed = "views/eco1/yamuna_txll.lef"
built = "build/eco1/handoff/yamuna_txll.lef"

[[rebuilt]]
committed = "views/eco1/yamuna_txll_*.lib"
built = "build/eco1/handoff/yamuna_txll_*.lib"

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

# Release 1.2 is written onto release 1.1's final database, which make builds in
# build/flow before the change runs in build/eco1.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the old cones that drive nothing once the copied cones drive the four
    # event_q D pins and the port buffer of apb_prdata[1]
    "_51749_", "_51747_", "_51746_", "_62140_",
    "_37452_", "place2957", "place3318", "_37451_", "_37450_", "_37446_", "_37449_", "_37448_",
    # the tie cell whose one net reached all 512 wmask_in pins, replaced by a tie cell
    # for each SRAM
    "_62720_",
    # the three new flops, new sinks of the clock tree
    "u_apb_regs.ctrl_q\\[9\\]$_SDFFE_PN0P_", "u_apb_regs.ctrl_send_q\\[9\\]$_DFFE_PP_", "u_apb_regs.count_hold_q$_SDFFE_PN0P_",
]
reason = "the change removes the gates of the old cones that drive nothing and the old tie cell, and adds three flops to the clock tree's leaves; fill is taken out for placement and put back after routing"

# goals of the change, predicted before the run in the specification (Release 1.2
# change, Predicted change)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 13

[[goal]]
figure = "nets_rerouted"
max = 300
