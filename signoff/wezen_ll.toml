include = "signoff/wezen_ll.limits.toml"
design = "design.json"

[vars]
work = "build/flow"

[files]
synth = "$work/results/asap7/wezen_ll/base/1_2_yosys.v"
def = "$work/results/asap7/wezen_ll/base/6_final.def"
gds = "$work/results/asap7/wezen_ll/base/6_final.gds"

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
scheme = "other"
from = ["u_*"]
to = ["scan_out*"]
modes = ["func"]
reason = "the last flop of each chain drives its scan output, which the tester reads only in the shift mode"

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
    ["M7", 5.192, 5.40], ["M7", 15.992, 5.40], ["M7", 26.792, 5.40], ["M7", 37.592, 5.40], ["M7", 48.392, 5.40], ["M7", 59.192, 5.40], ["M7", 69.992, 5.40], ["M7", 80.792, 5.40], ["M7", 91.592, 5.40], ["M7", 102.392, 5.40], ["M7", 113.192, 5.40], ["M7", 123.992, 5.40], ["M7", 134.792, 5.40], ["M7", 145.592, 5.40], ["M7", 156.392, 5.40], ["M7", 167.192, 5.40], ["M7", 177.992, 5.40], ["M7", 188.792, 5.40], ["M7", 199.592, 5.40], ["M7", 210.392, 5.40], ["M7", 221.192, 5.40], ["M7", 231.992, 5.40], ["M7", 242.792, 5.40], ["M7", 253.592, 5.40], ["M7", 264.392, 5.40], ["M7", 275.192, 5.40], ["M7", 285.992, 5.40],
    ["M7", 5.192, 27.00], ["M7", 15.992, 27.00], ["M7", 26.792, 27.00], ["M7", 37.592, 27.00], ["M7", 48.392, 27.00], ["M7", 59.192, 27.00], ["M7", 69.992, 27.00], ["M7", 80.792, 27.00], ["M7", 91.592, 27.00], ["M7", 102.392, 27.00], ["M7", 113.192, 27.00], ["M7", 123.992, 27.00], ["M7", 134.792, 27.00], ["M7", 145.592, 27.00], ["M7", 156.392, 27.00], ["M7", 167.192, 27.00], ["M7", 177.992, 27.00], ["M7", 188.792, 27.00], ["M7", 199.592, 27.00], ["M7", 210.392, 27.00], ["M7", 221.192, 27.00], ["M7", 231.992, 27.00], ["M7", 242.792, 27.00], ["M7", 253.592, 27.00], ["M7", 264.392, 27.00], ["M7", 275.192, 27.00], ["M7", 285.992, 27.00],
    ["M7", 5.192, 48.60], ["M7", 15.992, 48.60], ["M7", 26.792, 48.60], ["M7", 37.592, 48.60], ["M7", 48.392, 48.60], ["M7", 59.192, 48.60], ["M7", 69.992, 48.60], ["M7", 80.792, 48.60], ["M7", 91.592, 48.60], ["M7", 102.392, 48.60], ["M7", 113.192, 48.60], ["M7", 123.992, 48.60], ["M7", 134.792, 48.60], ["M7", 145.592, 48.60], ["M7", 156.392, 48.60], ["M7", 167.192, 48.60], ["M7", 177.992, 48.60], ["M7", 188.792, 48.60], ["M7", 199.592, 48.60], ["M7", 210.392, 48.60], ["M7", 221.192, 48.60], ["M7", 231.992, 48.60], ["M7", 242.792, 48.60], ["M7", 253.592, 48.60], ["M7", 264.392, 48.60], ["M7", 275.192, 48.60], ["M7", 285.992, 48.60],
    ["M7", 5.192, 70.20], ["M7", 15.992, 70.20], ["M7", 26.792, 70.20], ["M7", 37.592, 70.20], ["M7", 48.392, 70.20], ["M7", 59.192, 70.20], ["M7", 69.992, 70.20], ["M7", 80.792, 70.20], ["M7", 91.592, 70.20], ["M7", 102.392, 70.20], ["M7", 113.192, 70.20], ["M7", 123.992, 70.20], ["M7", 134.792, 70.20], ["M7", 145.592, 70.20], ["M7", 156.392, 70.20], ["M7", 167.192, 70.20], ["M7", 177.992, 70.20], ["M7", 188.792, 70.20], ["M7", 199.592, 70.20], ["M7", 210.392, 70.20], ["M7", 221.192, 70.20], ["M7", 231.992, 70.20], ["M7", 242.792, 70.20], ["M7", 253.592, 70.20], ["M7", 264.392, 70.20], ["M7", 275.192, 70.20], ["M7", 285.992, 70.20],
]
sources.VSS = [
    ["M7", 4.104, 16.20], ["M7", 14.904, 16.20], ["M7", 25.704, 16.20], ["M7", 36.504, 16.20], ["M7", 47.304, 16.20], ["M7", 58.104, 16.20], ["M7", 68.904, 16.20], ["M7", 79.704, 16.20], ["M7", 90.504, 16.20], ["M7", 101.304, 16.20], ["M7", 112.104, 16.20], ["M7", 122.904, 16.20], ["M7", 133.704, 16.20], ["M7", 144.504, 16.20], ["M7", 155.304, 16.20], ["M7", 166.104, 16.20], ["M7", 176.904, 16.20], ["M7", 187.704, 16.20], ["M7", 198.504, 16.20], ["M7", 209.304, 16.20], ["M7", 220.104, 16.20], ["M7", 230.904, 16.20], ["M7", 241.704, 16.20], ["M7", 252.504, 16.20], ["M7", 263.304, 16.20], ["M7", 274.104, 16.20], ["M7", 284.904, 16.20],
    ["M7", 4.104, 37.80], ["M7", 14.904, 37.80], ["M7", 25.704, 37.80], ["M7", 36.504, 37.80], ["M7", 47.304, 37.80], ["M7", 58.104, 37.80], ["M7", 68.904, 37.80], ["M7", 79.704, 37.80], ["M7", 90.504, 37.80], ["M7", 101.304, 37.80], ["M7", 112.104, 37.80], ["M7", 122.904, 37.80], ["M7", 133.704, 37.80], ["M7", 144.504, 37.80], ["M7", 155.304, 37.80], ["M7", 166.104, 37.80], ["M7", 176.904, 37.80], ["M7", 187.704, 37.80], ["M7", 198.504, 37.80], ["M7", 209.304, 37.80], ["M7", 220.104, 37.80], ["M7", 230.904, 37.80], ["M7", 241.704, 37.80], ["M7", 252.504, 37.80], ["M7", 263.304, 37.80], ["M7", 274.104, 37.80], ["M7", 284.904, 37.80],
    ["M7", 4.104, 59.40], ["M7", 14.904, 59.40], ["M7", 25.704, 59.40], ["M7", 36.504, 59.40], ["M7", 47.304, 59.40], ["M7", 58.104, 59.40], ["M7", 68.904, 59.40], ["M7", 79.704, 59.40], ["M7", 90.504, 59.40], ["M7", 101.304, 59.40], ["M7", 112.104, 59.40], ["M7", 122.904, 59.40], ["M7", 133.704, 59.40], ["M7", 144.504, 59.40], ["M7", 155.304, 59.40], ["M7", 166.104, 59.40], ["M7", 176.904, 59.40], ["M7", 187.704, 59.40], ["M7", 198.504, 59.40], ["M7", 209.304, 59.40], ["M7", 220.104, 59.40], ["M7", 230.904, 59.40], ["M7", 241.704, 59.40], ["M7", 252.504, 59.40], ["M7", 263.304, 59.40], ["M7", 274.104, 59.40], ["M7", 284.904, 59.40],
]
