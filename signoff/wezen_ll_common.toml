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
    ["M7", 5.300, 2.70], ["M7", 10.700, 2.70], ["M7", 16.100, 2.70], ["M7", 21.500, 2.70], ["M7", 26.900, 2.70], ["M7", 32.300, 2.70], ["M7", 37.700, 2.70], ["M7", 43.100, 2.70], ["M7", 48.500, 2.70], ["M7", 53.900, 2.70], ["M7", 59.300, 2.70], ["M7", 64.700, 2.70], ["M7", 70.100, 2.70], ["M7", 75.500, 2.70], ["M7", 80.900, 2.70], ["M7", 86.300, 2.70], ["M7", 91.700, 2.70], ["M7", 97.100, 2.70], ["M7", 102.500, 2.70], ["M7", 107.900, 2.70], ["M7", 113.300, 2.70], ["M7", 118.700, 2.70], ["M7", 124.100, 2.70], ["M7", 129.500, 2.70], ["M7", 134.900, 2.70], ["M7", 140.300, 2.70], ["M7", 145.700, 2.70], ["M7", 151.100, 2.70], ["M7", 156.500, 2.70], ["M7", 161.900, 2.70], ["M7", 167.300, 2.70], ["M7", 172.700, 2.70], ["M7", 178.100, 2.70], ["M7", 183.500, 2.70], ["M7", 188.900, 2.70], ["M7", 194.300, 2.70], ["M7", 199.700, 2.70], ["M7", 205.100, 2.70], ["M7", 210.500, 2.70], ["M7", 215.900, 2.70], ["M7", 221.300, 2.70], ["M7", 226.700, 2.70], ["M7", 232.100, 2.70], ["M7", 237.500, 2.70], ["M7", 242.900, 2.70], ["M7", 248.300, 2.70], ["M7", 253.700, 2.70], ["M7", 259.100, 2.70], ["M7", 264.500, 2.70], ["M7", 269.900, 2.70], ["M7", 275.300, 2.70], ["M7", 280.700, 2.70], ["M7", 286.100, 2.70], ["M7", 291.500, 2.70],
    ["M7", 5.300, 13.50], ["M7", 10.700, 13.50], ["M7", 16.100, 13.50], ["M7", 21.500, 13.50], ["M7", 26.900, 13.50], ["M7", 32.300, 13.50], ["M7", 37.700, 13.50], ["M7", 43.100, 13.50], ["M7", 48.500, 13.50], ["M7", 53.900, 13.50], ["M7", 59.300, 13.50], ["M7", 64.700, 13.50], ["M7", 70.100, 13.50], ["M7", 75.500, 13.50], ["M7", 80.900, 13.50], ["M7", 86.300, 13.50], ["M7", 91.700, 13.50], ["M7", 97.100, 13.50], ["M7", 102.500, 13.50], ["M7", 107.900, 13.50], ["M7", 113.300, 13.50], ["M7", 118.700, 13.50], ["M7", 124.100, 13.50], ["M7", 129.500, 13.50], ["M7", 134.900, 13.50], ["M7", 140.300, 13.50], ["M7", 145.700, 13.50], ["M7", 151.100, 13.50], ["M7", 156.500, 13.50], ["M7", 161.900, 13.50], ["M7", 167.300, 13.50], ["M7", 172.700, 13.50], ["M7", 178.100, 13.50], ["M7", 183.500, 13.50], ["M7", 188.900, 13.50], ["M7", 194.300, 13.50], ["M7", 199.700, 13.50], ["M7", 205.100, 13.50], ["M7", 210.500, 13.50], ["M7", 215.900, 13.50], ["M7", 221.300, 13.50], ["M7", 226.700, 13.50], ["M7", 232.100, 13.50], ["M7", 237.500, 13.50], ["M7", 242.900, 13.50], ["M7", 248.300, 13.50], ["M7", 253.700, 13.50], ["M7", 259.100, 13.50], ["M7", 264.500, 13.50], ["M7", 269.900, 13.50], ["M7", 275.300, 13.50], ["M7", 280.700, 13.50], ["M7", 286.100, 13.50], ["M7", 291.500, 13.50],
    ["M7", 5.300, 24.30], ["M7", 10.700, 24.30], ["M7", 16.100, 24.30], ["M7", 21.500, 24.30], ["M7", 26.900, 24.30], ["M7", 32.300, 24.30], ["M7", 37.700, 24.30], ["M7", 43.100, 24.30], ["M7", 48.500, 24.30], ["M7", 53.900, 24.30], ["M7", 59.300, 24.30], ["M7", 64.700, 24.30], ["M7", 70.100, 24.30], ["M7", 75.500, 24.30], ["M7", 80.900, 24.30], ["M7", 86.300, 24.30], ["M7", 91.700, 24.30], ["M7", 97.100, 24.30], ["M7", 102.500, 24.30], ["M7", 107.900, 24.30], ["M7", 113.300, 24.30], ["M7", 118.700, 24.30], ["M7", 124.100, 24.30], ["M7", 129.500, 24.30], ["M7", 134.900, 24.30], ["M7", 140.300, 24.30], ["M7", 145.700, 24.30], ["M7", 151.100, 24.30], ["M7", 156.500, 24.30], ["M7", 161.900, 24.30], ["M7", 167.300, 24.30], ["M7", 172.700, 24.30], ["M7", 178.100, 24.30], ["M7", 183.500, 24.30], ["M7", 188.900, 24.30], ["M7", 194.300, 24.30], ["M7", 199.700, 24.30], ["M7", 205.100, 24.30], ["M7", 210.500, 24.30], ["M7", 215.900, 24.30], ["M7", 221.300, 24.30], ["M7", 226.700, 24.30], ["M7", 232.100, 24.30], ["M7", 237.500, 24.30], ["M7", 242.900, 24.30], ["M7", 248.300, 24.30], ["M7", 253.700, 24.30], ["M7", 259.100, 24.30], ["M7", 264.500, 24.30], ["M7", 269.900, 24.30], ["M7", 275.300, 24.30], ["M7", 280.700, 24.30], ["M7", 286.100, 24.30], ["M7", 291.500, 24.30],
    ["M7", 5.300, 35.10], ["M7", 10.700, 35.10], ["M7", 16.100, 35.10], ["M7", 21.500, 35.10], ["M7", 26.900, 35.10], ["M7", 32.300, 35.10], ["M7", 37.700, 35.10], ["M7", 43.100, 35.10], ["M7", 48.500, 35.10], ["M7", 53.900, 35.10], ["M7", 59.300, 35.10], ["M7", 64.700, 35.10], ["M7", 70.100, 35.10], ["M7", 75.500, 35.10], ["M7", 80.900, 35.10], ["M7", 86.300, 35.10], ["M7", 91.700, 35.10], ["M7", 97.100, 35.10], ["M7", 102.500, 35.10], ["M7", 107.900, 35.10], ["M7", 113.300, 35.10], ["M7", 118.700, 35.10], ["M7", 124.100, 35.10], ["M7", 129.500, 35.10], ["M7", 134.900, 35.10], ["M7", 140.300, 35.10], ["M7", 145.700, 35.10], ["M7", 151.100, 35.10], ["M7", 156.500, 35.10], ["M7", 161.900, 35.10], ["M7", 167.300, 35.10], ["M7", 172.700, 35.10], ["M7", 178.100, 35.10], ["M7", 183.500, 35.10], ["M7", 188.900, 35.10], ["M7", 194.300, 35.10], ["M7", 199.700, 35.10], ["M7", 205.100, 35.10], ["M7", 210.500, 35.10], ["M7", 215.900, 35.10], ["M7", 221.300, 35.10], ["M7", 226.700, 35.10], ["M7", 232.100, 35.10], ["M7", 237.500, 35.10], ["M7", 242.900, 35.10], ["M7", 248.300, 35.10], ["M7", 253.700, 35.10], ["M7", 259.100, 35.10], ["M7", 264.500, 35.10], ["M7", 269.900, 35.10], ["M7", 275.300, 35.10], ["M7", 280.700, 35.10], ["M7", 286.100, 35.10], ["M7", 291.500, 35.10],
    ["M7", 5.300, 45.90], ["M7", 10.700, 45.90], ["M7", 16.100, 45.90], ["M7", 21.500, 45.90], ["M7", 26.900, 45.90], ["M7", 32.300, 45.90], ["M7", 37.700, 45.90], ["M7", 43.100, 45.90], ["M7", 48.500, 45.90], ["M7", 53.900, 45.90], ["M7", 59.300, 45.90], ["M7", 64.700, 45.90], ["M7", 70.100, 45.90], ["M7", 75.500, 45.90], ["M7", 80.900, 45.90], ["M7", 86.300, 45.90], ["M7", 91.700, 45.90], ["M7", 97.100, 45.90], ["M7", 102.500, 45.90], ["M7", 107.900, 45.90], ["M7", 113.300, 45.90], ["M7", 118.700, 45.90], ["M7", 124.100, 45.90], ["M7", 129.500, 45.90], ["M7", 134.900, 45.90], ["M7", 140.300, 45.90], ["M7", 145.700, 45.90], ["M7", 151.100, 45.90], ["M7", 156.500, 45.90], ["M7", 161.900, 45.90], ["M7", 167.300, 45.90], ["M7", 172.700, 45.90], ["M7", 178.100, 45.90], ["M7", 183.500, 45.90], ["M7", 188.900, 45.90], ["M7", 194.300, 45.90], ["M7", 199.700, 45.90], ["M7", 205.100, 45.90], ["M7", 210.500, 45.90], ["M7", 215.900, 45.90], ["M7", 221.300, 45.90], ["M7", 226.700, 45.90], ["M7", 232.100, 45.90], ["M7", 237.500, 45.90], ["M7", 242.900, 45.90], ["M7", 248.300, 45.90], ["M7", 253.700, 45.90], ["M7", 259.100, 45.90], ["M7", 264.500, 45.90], ["M7", 269.900, 45.90], ["M7", 275.300, 45.90], ["M7", 280.700, 45.90], ["M7", 286.100, 45.90], ["M7", 291.500, 45.90],
    ["M7", 5.300, 56.70], ["M7", 10.700, 56.70], ["M7", 16.100, 56.70], ["M7", 21.500, 56.70], ["M7", 26.900, 56.70], ["M7", 32.300, 56.70], ["M7", 37.700, 56.70], ["M7", 43.100, 56.70], ["M7", 48.500, 56.70], ["M7", 53.900, 56.70], ["M7", 59.300, 56.70], ["M7", 64.700, 56.70], ["M7", 70.100, 56.70], ["M7", 75.500, 56.70], ["M7", 80.900, 56.70], ["M7", 86.300, 56.70], ["M7", 91.700, 56.70], ["M7", 97.100, 56.70], ["M7", 102.500, 56.70], ["M7", 107.900, 56.70], ["M7", 113.300, 56.70], ["M7", 118.700, 56.70], ["M7", 124.100, 56.70], ["M7", 129.500, 56.70], ["M7", 134.900, 56.70], ["M7", 140.300, 56.70], ["M7", 145.700, 56.70], ["M7", 151.100, 56.70], ["M7", 156.500, 56.70], ["M7", 161.900, 56.70], ["M7", 167.300, 56.70], ["M7", 172.700, 56.70], ["M7", 178.100, 56.70], ["M7", 183.500, 56.70], ["M7", 188.900, 56.70], ["M7", 194.300, 56.70], ["M7", 199.700, 56.70], ["M7", 205.100, 56.70], ["M7", 210.500, 56.70], ["M7", 215.900, 56.70], ["M7", 221.300, 56.70], ["M7", 226.700, 56.70], ["M7", 232.100, 56.70], ["M7", 237.500, 56.70], ["M7", 242.900, 56.70], ["M7", 248.300, 56.70], ["M7", 253.700, 56.70], ["M7", 259.100, 56.70], ["M7", 264.500, 56.70], ["M7", 269.900, 56.70], ["M7", 275.300, 56.70], ["M7", 280.700, 56.70], ["M7", 286.100, 56.70], ["M7", 291.500, 56.70],
    ["M7", 5.300, 67.50], ["M7", 10.700, 67.50], ["M7", 16.100, 67.50], ["M7", 21.500, 67.50], ["M7", 26.900, 67.50], ["M7", 32.300, 67.50], ["M7", 37.700, 67.50], ["M7", 43.100, 67.50], ["M7", 48.500, 67.50], ["M7", 53.900, 67.50], ["M7", 59.300, 67.50], ["M7", 64.700, 67.50], ["M7", 70.100, 67.50], ["M7", 75.500, 67.50], ["M7", 80.900, 67.50], ["M7", 86.300, 67.50], ["M7", 91.700, 67.50], ["M7", 97.100, 67.50], ["M7", 102.500, 67.50], ["M7", 107.900, 67.50], ["M7", 113.300, 67.50], ["M7", 118.700, 67.50], ["M7", 124.100, 67.50], ["M7", 129.500, 67.50], ["M7", 134.900, 67.50], ["M7", 140.300, 67.50], ["M7", 145.700, 67.50], ["M7", 151.100, 67.50], ["M7", 156.500, 67.50], ["M7", 161.900, 67.50], ["M7", 167.300, 67.50], ["M7", 172.700, 67.50], ["M7", 178.100, 67.50], ["M7", 183.500, 67.50], ["M7", 188.900, 67.50], ["M7", 194.300, 67.50], ["M7", 199.700, 67.50], ["M7", 205.100, 67.50], ["M7", 210.500, 67.50], ["M7", 215.900, 67.50], ["M7", 221.300, 67.50], ["M7", 226.700, 67.50], ["M7", 232.100, 67.50], ["M7", 237.500, 67.50], ["M7", 242.900, 67.50], ["M7", 248.300, 67.50], ["M7", 253.700, 67.50], ["M7", 259.100, 67.50], ["M7", 264.500, 67.50], ["M7", 269.900, 67.50], ["M7", 275.300, 67.50], ["M7", 280.700, 67.50], ["M7", 286.100, 67.50], ["M7", 291.500, 67.50],
]
sources.VSS = [
    ["M7", 4.212, 8.10], ["M7", 9.612, 8.10], ["M7", 15.012, 8.10], ["M7", 20.412, 8.10], ["M7", 25.812, 8.10], ["M7", 31.212, 8.10], ["M7", 36.612, 8.10], ["M7", 42.012, 8.10], ["M7", 47.412, 8.10], ["M7", 52.812, 8.10], ["M7", 58.212, 8.10], ["M7", 63.612, 8.10], ["M7", 69.012, 8.10], ["M7", 74.412, 8.10], ["M7", 79.812, 8.10], ["M7", 85.212, 8.10], ["M7", 90.612, 8.10], ["M7", 96.012, 8.10], ["M7", 101.412, 8.10], ["M7", 106.812, 8.10], ["M7", 112.212, 8.10], ["M7", 117.612, 8.10], ["M7", 123.012, 8.10], ["M7", 128.412, 8.10], ["M7", 133.812, 8.10], ["M7", 139.212, 8.10], ["M7", 144.612, 8.10], ["M7", 150.012, 8.10], ["M7", 155.412, 8.10], ["M7", 160.812, 8.10], ["M7", 166.212, 8.10], ["M7", 171.612, 8.10], ["M7", 177.012, 8.10], ["M7", 182.412, 8.10], ["M7", 187.812, 8.10], ["M7", 193.212, 8.10], ["M7", 198.612, 8.10], ["M7", 204.012, 8.10], ["M7", 209.412, 8.10], ["M7", 214.812, 8.10], ["M7", 220.212, 8.10], ["M7", 225.612, 8.10], ["M7", 231.012, 8.10], ["M7", 236.412, 8.10], ["M7", 241.812, 8.10], ["M7", 247.212, 8.10], ["M7", 252.612, 8.10], ["M7", 258.012, 8.10], ["M7", 263.412, 8.10], ["M7", 268.812, 8.10], ["M7", 274.212, 8.10], ["M7", 279.612, 8.10], ["M7", 285.012, 8.10], ["M7", 290.412, 8.10],
    ["M7", 4.212, 18.90], ["M7", 9.612, 18.90], ["M7", 15.012, 18.90], ["M7", 20.412, 18.90], ["M7", 25.812, 18.90], ["M7", 31.212, 18.90], ["M7", 36.612, 18.90], ["M7", 42.012, 18.90], ["M7", 47.412, 18.90], ["M7", 52.812, 18.90], ["M7", 58.212, 18.90], ["M7", 63.612, 18.90], ["M7", 69.012, 18.90], ["M7", 74.412, 18.90], ["M7", 79.812, 18.90], ["M7", 85.212, 18.90], ["M7", 90.612, 18.90], ["M7", 96.012, 18.90], ["M7", 101.412, 18.90], ["M7", 106.812, 18.90], ["M7", 112.212, 18.90], ["M7", 117.612, 18.90], ["M7", 123.012, 18.90], ["M7", 128.412, 18.90], ["M7", 133.812, 18.90], ["M7", 139.212, 18.90], ["M7", 144.612, 18.90], ["M7", 150.012, 18.90], ["M7", 155.412, 18.90], ["M7", 160.812, 18.90], ["M7", 166.212, 18.90], ["M7", 171.612, 18.90], ["M7", 177.012, 18.90], ["M7", 182.412, 18.90], ["M7", 187.812, 18.90], ["M7", 193.212, 18.90], ["M7", 198.612, 18.90], ["M7", 204.012, 18.90], ["M7", 209.412, 18.90], ["M7", 214.812, 18.90], ["M7", 220.212, 18.90], ["M7", 225.612, 18.90], ["M7", 231.012, 18.90], ["M7", 236.412, 18.90], ["M7", 241.812, 18.90], ["M7", 247.212, 18.90], ["M7", 252.612, 18.90], ["M7", 258.012, 18.90], ["M7", 263.412, 18.90], ["M7", 268.812, 18.90], ["M7", 274.212, 18.90], ["M7", 279.612, 18.90], ["M7", 285.012, 18.90], ["M7", 290.412, 18.90],
    ["M7", 4.212, 29.70], ["M7", 9.612, 29.70], ["M7", 15.012, 29.70], ["M7", 20.412, 29.70], ["M7", 25.812, 29.70], ["M7", 31.212, 29.70], ["M7", 36.612, 29.70], ["M7", 42.012, 29.70], ["M7", 47.412, 29.70], ["M7", 52.812, 29.70], ["M7", 58.212, 29.70], ["M7", 63.612, 29.70], ["M7", 69.012, 29.70], ["M7", 74.412, 29.70], ["M7", 79.812, 29.70], ["M7", 85.212, 29.70], ["M7", 90.612, 29.70], ["M7", 96.012, 29.70], ["M7", 101.412, 29.70], ["M7", 106.812, 29.70], ["M7", 112.212, 29.70], ["M7", 117.612, 29.70], ["M7", 123.012, 29.70], ["M7", 128.412, 29.70], ["M7", 133.812, 29.70], ["M7", 139.212, 29.70], ["M7", 144.612, 29.70], ["M7", 150.012, 29.70], ["M7", 155.412, 29.70], ["M7", 160.812, 29.70], ["M7", 166.212, 29.70], ["M7", 171.612, 29.70], ["M7", 177.012, 29.70], ["M7", 182.412, 29.70], ["M7", 187.812, 29.70], ["M7", 193.212, 29.70], ["M7", 198.612, 29.70], ["M7", 204.012, 29.70], ["M7", 209.412, 29.70], ["M7", 214.812, 29.70], ["M7", 220.212, 29.70], ["M7", 225.612, 29.70], ["M7", 231.012, 29.70], ["M7", 236.412, 29.70], ["M7", 241.812, 29.70], ["M7", 247.212, 29.70], ["M7", 252.612, 29.70], ["M7", 258.012, 29.70], ["M7", 263.412, 29.70], ["M7", 268.812, 29.70], ["M7", 274.212, 29.70], ["M7", 279.612, 29.70], ["M7", 285.012, 29.70], ["M7", 290.412, 29.70],
    ["M7", 4.212, 40.50], ["M7", 9.612, 40.50], ["M7", 15.012, 40.50], ["M7", 20.412, 40.50], ["M7", 25.812, 40.50], ["M7", 31.212, 40.50], ["M7", 36.612, 40.50], ["M7", 42.012, 40.50], ["M7", 47.412, 40.50], ["M7", 52.812, 40.50], ["M7", 58.212, 40.50], ["M7", 63.612, 40.50], ["M7", 69.012, 40.50], ["M7", 74.412, 40.50], ["M7", 79.812, 40.50], ["M7", 85.212, 40.50], ["M7", 90.612, 40.50], ["M7", 96.012, 40.50], ["M7", 101.412, 40.50], ["M7", 106.812, 40.50], ["M7", 112.212, 40.50], ["M7", 117.612, 40.50], ["M7", 123.012, 40.50], ["M7", 128.412, 40.50], ["M7", 133.812, 40.50], ["M7", 139.212, 40.50], ["M7", 144.612, 40.50], ["M7", 150.012, 40.50], ["M7", 155.412, 40.50], ["M7", 160.812, 40.50], ["M7", 166.212, 40.50], ["M7", 171.612, 40.50], ["M7", 177.012, 40.50], ["M7", 182.412, 40.50], ["M7", 187.812, 40.50], ["M7", 193.212, 40.50], ["M7", 198.612, 40.50], ["M7", 204.012, 40.50], ["M7", 209.412, 40.50], ["M7", 214.812, 40.50], ["M7", 220.212, 40.50], ["M7", 225.612, 40.50], ["M7", 231.012, 40.50], ["M7", 236.412, 40.50], ["M7", 241.812, 40.50], ["M7", 247.212, 40.50], ["M7", 252.612, 40.50], ["M7", 258.012, 40.50], ["M7", 263.412, 40.50], ["M7", 268.812, 40.50], ["M7", 274.212, 40.50], ["M7", 279.612, 40.50], ["M7", 285.012, 40.50], ["M7", 290.412, 40.50],
    ["M7", 4.212, 51.30], ["M7", 9.612, 51.30], ["M7", 15.012, 51.30], ["M7", 20.412, 51.30], ["M7", 25.812, 51.30], ["M7", 31.212, 51.30], ["M7", 36.612, 51.30], ["M7", 42.012, 51.30], ["M7", 47.412, 51.30], ["M7", 52.812, 51.30], ["M7", 58.212, 51.30], ["M7", 63.612, 51.30], ["M7", 69.012, 51.30], ["M7", 74.412, 51.30], ["M7", 79.812, 51.30], ["M7", 85.212, 51.30], ["M7", 90.612, 51.30], ["M7", 96.012, 51.30], ["M7", 101.412, 51.30], ["M7", 106.812, 51.30], ["M7", 112.212, 51.30], ["M7", 117.612, 51.30], ["M7", 123.012, 51.30], ["M7", 128.412, 51.30], ["M7", 133.812, 51.30], ["M7", 139.212, 51.30], ["M7", 144.612, 51.30], ["M7", 150.012, 51.30], ["M7", 155.412, 51.30], ["M7", 160.812, 51.30], ["M7", 166.212, 51.30], ["M7", 171.612, 51.30], ["M7", 177.012, 51.30], ["M7", 182.412, 51.30], ["M7", 187.812, 51.30], ["M7", 193.212, 51.30], ["M7", 198.612, 51.30], ["M7", 204.012, 51.30], ["M7", 209.412, 51.30], ["M7", 214.812, 51.30], ["M7", 220.212, 51.30], ["M7", 225.612, 51.30], ["M7", 231.012, 51.30], ["M7", 236.412, 51.30], ["M7", 241.812, 51.30], ["M7", 247.212, 51.30], ["M7", 252.612, 51.30], ["M7", 258.012, 51.30], ["M7", 263.412, 51.30], ["M7", 268.812, 51.30], ["M7", 274.212, 51.30], ["M7", 279.612, 51.30], ["M7", 285.012, 51.30], ["M7", 290.412, 51.30],
    ["M7", 4.212, 62.10], ["M7", 9.612, 62.10], ["M7", 15.012, 62.10], ["M7", 20.412, 62.10], ["M7", 25.812, 62.10], ["M7", 31.212, 62.10], ["M7", 36.612, 62.10], ["M7", 42.012, 62.10], ["M7", 47.412, 62.10], ["M7", 52.812, 62.10], ["M7", 58.212, 62.10], ["M7", 63.612, 62.10], ["M7", 69.012, 62.10], ["M7", 74.412, 62.10], ["M7", 79.812, 62.10], ["M7", 85.212, 62.10], ["M7", 90.612, 62.10], ["M7", 96.012, 62.10], ["M7", 101.412, 62.10], ["M7", 106.812, 62.10], ["M7", 112.212, 62.10], ["M7", 117.612, 62.10], ["M7", 123.012, 62.10], ["M7", 128.412, 62.10], ["M7", 133.812, 62.10], ["M7", 139.212, 62.10], ["M7", 144.612, 62.10], ["M7", 150.012, 62.10], ["M7", 155.412, 62.10], ["M7", 160.812, 62.10], ["M7", 166.212, 62.10], ["M7", 171.612, 62.10], ["M7", 177.012, 62.10], ["M7", 182.412, 62.10], ["M7", 187.812, 62.10], ["M7", 193.212, 62.10], ["M7", 198.612, 62.10], ["M7", 204.012, 62.10], ["M7", 209.412, 62.10], ["M7", 214.812, 62.10], ["M7", 220.212, 62.10], ["M7", 225.612, 62.10], ["M7", 231.012, 62.10], ["M7", 236.412, 62.10], ["M7", 241.812, 62.10], ["M7", 247.212, 62.10], ["M7", 252.612, 62.10], ["M7", 258.012, 62.10], ["M7", 263.412, 62.10], ["M7", 268.812, 62.10], ["M7", 274.212, 62.10], ["M7", 279.612, 62.10], ["M7", 285.012, 62.10], ["M7", 290.412, 62.10],
]

[[allow]]
what = "unread_input"
names = ["xbar_tx_req_credits[56]", "xbar_tx_req_credits[57]", "xbar_tx_req_credits[58]", "xbar_tx_req_credits[59]", "xbar_tx_req_credits[60]", "xbar_tx_req_credits[61]", "xbar_tx_req_credits[62]", "xbar_tx_req_credits[63]", "xbar_tx_req_credits[64]", "xbar_tx_req_credits[65]", "xbar_tx_req_credits[66]", "xbar_tx_req_credits[67]", "xbar_tx_req_credits[68]", "xbar_tx_req_credits[69]"]
reason = "VL15 and configuration packets are granted without a credit check, so the credits of classes 8 and 9 are not read"

[[allow]]
what = "unread_input"
names = ["xbar_tx_sop", "xbar_tx_vl"]
reason = "the block takes packet boundaries from the grant order and eop, and the VL from the granted class, so the crossbar's sop and vl are carried for symmetry with the receive stream and not read"
