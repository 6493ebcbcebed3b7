include = "signoff/wezen_ll.limits.toml"
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/7_eco.def"
gds = "$work/results/asap7/wezen_ll/base/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/wezen_ll_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wezen_ll_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macro_models/fakeram7_64x28.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after placement"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "xbar_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and released through its domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_tx_reset_sync.stage2", "u_rx*_reset_sync.stage*", "u_tx_back.u_lane_output.running"]
modes = ["func"]
reason = "a FIFO between two domains is cleared when either domain is in reset, so each side's reset is brought across by a synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.g_lane[*].u_deskew_fifo.read_gray", "u_rx_front.g_lane[*].u_deskew_fifo.write_gray", "u_tx_back.u_lane_fifo*.read_gray", "u_tx_back.u_lane_fifo*.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_front.g_lane[*].u_aligner.locked"]
reason = "lane lock state of each aligner, brought into the core by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_front.g_lane[*].u_deskew_fifo.g_entry[*].value"]
reason = "deskew FIFO entries are read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_back.u_lane_fifo*.g_entry[*].word"]
reason = "transmit lane FIFO entries are read only behind the synchronized write pointer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

# feed points printed by flow/finish_sources.tcl from the routed layout
[power]
mode = "func"
workload = "test=workload"
sources.VDD = [
    ["M7", 5.192, 2.70], ["M7", 15.992, 2.70], ["M7", 26.792, 2.70], ["M7", 37.592, 2.70], ["M7", 48.392, 2.70], ["M7", 59.192, 2.70], ["M7", 69.992, 2.70], ["M7", 80.792, 2.70], ["M7", 91.592, 2.70], ["M7", 102.392, 2.70], ["M7", 113.192, 2.70], ["M7", 123.992, 2.70], ["M7", 134.792, 2.70], ["M7", 145.592, 2.70], ["M7", 156.392, 2.70], ["M7", 167.192, 2.70], ["M7", 177.992, 2.70], ["M7", 188.792, 2.70], ["M7", 199.592, 2.70], ["M7", 210.392, 2.70], ["M7", 221.192, 2.70], ["M7", 231.992, 2.70], ["M7", 242.792, 2.70], ["M7", 253.592, 2.70], ["M7", 264.392, 2.70], ["M7", 275.192, 2.70], ["M7", 285.992, 2.70],
    ["M7", 5.192, 13.50], ["M7", 15.992, 13.50], ["M7", 26.792, 13.50], ["M7", 37.592, 13.50], ["M7", 48.392, 13.50], ["M7", 59.192, 13.50], ["M7", 69.992, 13.50], ["M7", 80.792, 13.50], ["M7", 91.592, 13.50], ["M7", 102.392, 13.50], ["M7", 113.192, 13.50], ["M7", 123.992, 13.50], ["M7", 134.792, 13.50], ["M7", 145.592, 13.50], ["M7", 156.392, 13.50], ["M7", 167.192, 13.50], ["M7", 177.992, 13.50], ["M7", 188.792, 13.50], ["M7", 199.592, 13.50], ["M7", 210.392, 13.50], ["M7", 221.192, 13.50], ["M7", 231.992, 13.50], ["M7", 242.792, 13.50], ["M7", 253.592, 13.50], ["M7", 264.392, 13.50], ["M7", 275.192, 13.50], ["M7", 285.992, 13.50],
    ["M7", 5.192, 24.30], ["M7", 15.992, 24.30], ["M7", 26.792, 24.30], ["M7", 37.592, 24.30], ["M7", 48.392, 24.30], ["M7", 59.192, 24.30], ["M7", 69.992, 24.30], ["M7", 80.792, 24.30], ["M7", 91.592, 24.30], ["M7", 102.392, 24.30], ["M7", 113.192, 24.30], ["M7", 123.992, 24.30], ["M7", 134.792, 24.30], ["M7", 145.592, 24.30], ["M7", 156.392, 24.30], ["M7", 167.192, 24.30], ["M7", 177.992, 24.30], ["M7", 188.792, 24.30], ["M7", 199.592, 24.30], ["M7", 210.392, 24.30], ["M7", 221.192, 24.30], ["M7", 231.992, 24.30], ["M7", 242.792, 24.30], ["M7", 253.592, 24.30], ["M7", 264.392, 24.30], ["M7", 275.192, 24.30], ["M7", 285.992, 24.30],
    ["M7", 5.192, 35.10], ["M7", 15.992, 35.10], ["M7", 26.792, 35.10], ["M7", 37.592, 35.10], ["M7", 48.392, 35.10], ["M7", 59.192, 35.10], ["M7", 69.992, 35.10], ["M7", 80.792, 35.10], ["M7", 91.592, 35.10], ["M7", 102.392, 35.10], ["M7", 113.192, 35.10], ["M7", 123.992, 35.10], ["M7", 134.792, 35.10], ["M7", 145.592, 35.10], ["M7", 156.392, 35.10], ["M7", 167.192, 35.10], ["M7", 177.992, 35.10], ["M7", 188.792, 35.10], ["M7", 199.592, 35.10], ["M7", 210.392, 35.10], ["M7", 221.192, 35.10], ["M7", 231.992, 35.10], ["M7", 242.792, 35.10], ["M7", 253.592, 35.10], ["M7", 264.392, 35.10], ["M7", 275.192, 35.10], ["M7", 285.992, 35.10],
    ["M7", 5.192, 45.90], ["M7", 15.992, 45.90], ["M7", 26.792, 45.90], ["M7", 37.592, 45.90], ["M7", 48.392, 45.90], ["M7", 59.192, 45.90], ["M7", 69.992, 45.90], ["M7", 80.792, 45.90], ["M7", 91.592, 45.90], ["M7", 102.392, 45.90], ["M7", 113.192, 45.90], ["M7", 123.992, 45.90], ["M7", 134.792, 45.90], ["M7", 145.592, 45.90], ["M7", 156.392, 45.90], ["M7", 167.192, 45.90], ["M7", 177.992, 45.90], ["M7", 188.792, 45.90], ["M7", 199.592, 45.90], ["M7", 210.392, 45.90], ["M7", 221.192, 45.90], ["M7", 231.992, 45.90], ["M7", 242.792, 45.90], ["M7", 253.592, 45.90], ["M7", 264.392, 45.90], ["M7", 275.192, 45.90], ["M7", 285.992, 45.90],
    ["M7", 5.192, 56.70], ["M7", 15.992, 56.70], ["M7", 26.792, 56.70], ["M7", 37.592, 56.70], ["M7", 48.392, 56.70], ["M7", 59.192, 56.70], ["M7", 69.992, 56.70], ["M7", 80.792, 56.70], ["M7", 91.592, 56.70], ["M7", 102.392, 56.70], ["M7", 113.192, 56.70], ["M7", 123.992, 56.70], ["M7", 134.792, 56.70], ["M7", 145.592, 56.70], ["M7", 156.392, 56.70], ["M7", 167.192, 56.70], ["M7", 177.992, 56.70], ["M7", 188.792, 56.70], ["M7", 199.592, 56.70], ["M7", 210.392, 56.70], ["M7", 221.192, 56.70], ["M7", 231.992, 56.70], ["M7", 242.792, 56.70], ["M7", 253.592, 56.70], ["M7", 264.392, 56.70], ["M7", 275.192, 56.70], ["M7", 285.992, 56.70],
    ["M7", 5.192, 67.50], ["M7", 15.992, 67.50], ["M7", 26.792, 67.50], ["M7", 37.592, 67.50], ["M7", 48.392, 67.50], ["M7", 59.192, 67.50], ["M7", 69.992, 67.50], ["M7", 80.792, 67.50], ["M7", 91.592, 67.50], ["M7", 102.392, 67.50], ["M7", 113.192, 67.50], ["M7", 123.992, 67.50], ["M7", 134.792, 67.50], ["M7", 145.592, 67.50], ["M7", 156.392, 67.50], ["M7", 167.192, 67.50], ["M7", 177.992, 67.50], ["M7", 188.792, 67.50], ["M7", 199.592, 67.50], ["M7", 210.392, 67.50], ["M7", 221.192, 67.50], ["M7", 231.992, 67.50], ["M7", 242.792, 67.50], ["M7", 253.592, 67.50], ["M7", 264.392, 67.50], ["M7", 275.192, 67.50], ["M7", 285.992, 67.50],
]
sources.VSS = [
    ["M7", 4.104, 8.10], ["M7", 14.904, 8.10], ["M7", 25.704, 8.10], ["M7", 36.504, 8.10], ["M7", 47.304, 8.10], ["M7", 58.104, 8.10], ["M7", 68.904, 8.10], ["M7", 79.704, 8.10], ["M7", 90.504, 8.10], ["M7", 101.304, 8.10], ["M7", 112.104, 8.10], ["M7", 122.904, 8.10], ["M7", 133.704, 8.10], ["M7", 144.504, 8.10], ["M7", 155.304, 8.10], ["M7", 166.104, 8.10], ["M7", 176.904, 8.10], ["M7", 187.704, 8.10], ["M7", 198.504, 8.10], ["M7", 209.304, 8.10], ["M7", 220.104, 8.10], ["M7", 230.904, 8.10], ["M7", 241.704, 8.10], ["M7", 252.504, 8.10], ["M7", 263.304, 8.10], ["M7", 274.104, 8.10], ["M7", 284.904, 8.10],
    ["M7", 4.104, 18.90], ["M7", 14.904, 18.90], ["M7", 25.704, 18.90], ["M7", 36.504, 18.90], ["M7", 47.304, 18.90], ["M7", 58.104, 18.90], ["M7", 68.904, 18.90], ["M7", 79.704, 18.90], ["M7", 90.504, 18.90], ["M7", 101.304, 18.90], ["M7", 112.104, 18.90], ["M7", 122.904, 18.90], ["M7", 133.704, 18.90], ["M7", 144.504, 18.90], ["M7", 155.304, 18.90], ["M7", 166.104, 18.90], ["M7", 176.904, 18.90], ["M7", 187.704, 18.90], ["M7", 198.504, 18.90], ["M7", 209.304, 18.90], ["M7", 220.104, 18.90], ["M7", 230.904, 18.90], ["M7", 241.704, 18.90], ["M7", 252.504, 18.90], ["M7", 263.304, 18.90], ["M7", 274.104, 18.90], ["M7", 284.904, 18.90],
    ["M7", 4.104, 29.70], ["M7", 14.904, 29.70], ["M7", 25.704, 29.70], ["M7", 36.504, 29.70], ["M7", 47.304, 29.70], ["M7", 58.104, 29.70], ["M7", 68.904, 29.70], ["M7", 79.704, 29.70], ["M7", 90.504, 29.70], ["M7", 101.304, 29.70], ["M7", 112.104, 29.70], ["M7", 122.904, 29.70], ["M7", 133.704, 29.70], ["M7", 144.504, 29.70], ["M7", 155.304, 29.70], ["M7", 166.104, 29.70], ["M7", 176.904, 29.70], ["M7", 187.704, 29.70], ["M7", 198.504, 29.70], ["M7", 209.304, 29.70], ["M7", 220.104, 29.70], ["M7", 230.904, 29.70], ["M7", 241.704, 29.70], ["M7", 252.504, 29.70], ["M7", 263.304, 29.70], ["M7", 274.104, 29.70], ["M7", 284.904, 29.70],
    ["M7", 4.104, 40.50], ["M7", 14.904, 40.50], ["M7", 25.704, 40.50], ["M7", 36.504, 40.50], ["M7", 47.304, 40.50], ["M7", 58.104, 40.50], ["M7", 68.904, 40.50], ["M7", 79.704, 40.50], ["M7", 90.504, 40.50], ["M7", 101.304, 40.50], ["M7", 112.104, 40.50], ["M7", 122.904, 40.50], ["M7", 133.704, 40.50], ["M7", 144.504, 40.50], ["M7", 155.304, 40.50], ["M7", 166.104, 40.50], ["M7", 176.904, 40.50], ["M7", 187.704, 40.50], ["M7", 198.504, 40.50], ["M7", 209.304, 40.50], ["M7", 220.104, 40.50], ["M7", 230.904, 40.50], ["M7", 241.704, 40.50], ["M7", 252.504, 40.50], ["M7", 263.304, 40.50], ["M7", 274.104, 40.50], ["M7", 284.904, 40.50],
    ["M7", 4.104, 51.30], ["M7", 14.904, 51.30], ["M7", 25.704, 51.30], ["M7", 36.504, 51.30], ["M7", 47.304, 51.30], ["M7", 58.104, 51.30], ["M7", 68.904, 51.30], ["M7", 79.704, 51.30], ["M7", 90.504, 51.30], ["M7", 101.304, 51.30], ["M7", 112.104, 51.30], ["M7", 122.904, 51.30], ["M7", 133.704, 51.30], ["M7", 144.504, 51.30], ["M7", 155.304, 51.30], ["M7", 166.104, 51.30], ["M7", 176.904, 51.30], ["M7", 187.704, 51.30], ["M7", 198.504, 51.30], ["M7", 209.304, 51.30], ["M7", 220.104, 51.30], ["M7", 230.904, 51.30], ["M7", 241.704, 51.30], ["M7", 252.504, 51.30], ["M7", 263.304, 51.30], ["M7", 274.104, 51.30], ["M7", 284.904, 51.30],
    ["M7", 4.104, 62.10], ["M7", 14.904, 62.10], ["M7", 25.704, 62.10], ["M7", 36.504, 62.10], ["M7", 47.304, 62.10], ["M7", 58.104, 62.10], ["M7", 68.904, 62.10], ["M7", 79.704, 62.10], ["M7", 90.504, 62.10], ["M7", 101.304, 62.10], ["M7", 112.104, 62.10], ["M7", 122.904, 62.10], ["M7", 133.704, 62.10], ["M7", 144.504, 62.10], ["M7", 155.304, 62.10], ["M7", 166.104, 62.10], ["M7", 176.904, 62.10], ["M7", 187.704, 62.10], ["M7", 198.504, 62.10], ["M7", 209.304, 62.10], ["M7", 220.104, 62.10], ["M7", 230.904, 62.10], ["M7", 241.704, 62.10], ["M7", 252.504, 62.10], ["M7", 263.304, 62.10], ["M7", 274.104, 62.10], ["M7", 284.904, 62.10],
]

[[allow]]
what = "unread_input"
names = ["xbar_tx_req_credits[56]", "xbar_tx_req_credits[57]", "xbar_tx_req_credits[58]", "xbar_tx_req_credits[59]", "xbar_tx_req_credits[60]", "xbar_tx_req_credits[61]", "xbar_tx_req_credits[62]", "xbar_tx_req_credits[63]", "xbar_tx_req_credits[64]", "xbar_tx_req_credits[65]", "xbar_tx_req_credits[66]", "xbar_tx_req_credits[67]", "xbar_tx_req_credits[68]", "xbar_tx_req_credits[69]"]
reason = "VL15 and configuration packets are granted without a credit check, so the credits of classes 8 and 9 are not read"

[[allow]]
what = "unread_input"
names = ["xbar_tx_sop", "xbar_tx_vl"]
reason = "the block takes packet boundaries from the grant order and eop, and the VL from the granted class, so the crossbar's sop and vl are carried for symmetry with the receive stream and not read"
