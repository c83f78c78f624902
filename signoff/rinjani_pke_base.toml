# SRAMS
# Their views are the kit's, less the power that the specification replaces
# with a fixed figure under [power].
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]
lib = { slow = "build/flow/macro_power/fakeram7_256x256.lib", typical = "build/flow/macro_power/fakeram7_256x256.lib", fast = "build/flow/macro_power/fakeram7_256x256.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib = { slow = "build/flow/macro_power/fakeram_256x128.lib", typical = "build/flow/macro_power/fakeram_256x128.lib", fast = "build/flow/macro_power/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/flow/macro_power/fakeregfile_64x64.lib", typical = "build/flow/macro_power/fakeregfile_64x64.lib", fast = "build/flow/macro_power/fakeregfile_64x64.lib" }

# PORT BUDGETS NOT NAMED BY THE SPECIFICATION
# The resets are timed as inputs of their own domains, and the scan ports
# in shift mode at a fifth of the 5 ns shift period.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "fabric_rst_n"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every transfer as a single one, ignores protection, and tells an active transfer by htrans[1] alone"

# POWER AND IR DROP
# The block is fed where the chip's M8 straps cross its M7 supply pins. We
# take the chip's M8 straps east to west in VDD and VSS pairs at a pitch of
# 21.6 um, twice the M7 strap pitch, with VDD at 10.8 um from the block's
# south edge and every 21.6 um above it, and VSS 10.8 um above each VDD strap.
# The pair's M8 grid must keep that pitch and offset. Each M7 strap then has
# eight feed points, 256 for each net.
[power]
sources.VDD = [
    ["M7", 5.532, 10.8], ["M7", 16.332, 10.8], ["M7", 27.132, 10.8], ["M7", 37.932, 10.8], ["M7", 48.732, 10.8], ["M7", 59.532, 10.8], ["M7", 70.332, 10.8], ["M7", 81.132, 10.8], ["M7", 91.932, 10.8], ["M7", 102.732, 10.8], ["M7", 113.532, 10.8], ["M7", 124.332, 10.8], ["M7", 135.132, 10.8], ["M7", 145.932, 10.8], ["M7", 156.732, 10.8], ["M7", 167.532, 10.8], ["M7", 178.332, 10.8], ["M7", 189.132, 10.8], ["M7", 199.932, 10.8], ["M7", 210.732, 10.8], ["M7", 221.532, 10.8], ["M7", 232.332, 10.8], ["M7", 243.132, 10.8], ["M7", 253.932, 10.8], ["M7", 264.732, 10.8], ["M7", 275.532, 10.8], ["M7", 286.332, 10.8], ["M7", 297.132, 10.8], ["M7", 307.932, 10.8], ["M7", 318.732, 10.8], ["M7", 329.532, 10.8], ["M7", 340.332, 10.8],
    ["M7", 5.532, 32.4], ["M7", 16.332, 32.4], ["M7", 27.132, 32.4], ["M7", 37.932, 32.4], ["M7", 48.732, 32.4], ["M7", 59.532, 32.4], ["M7", 70.332, 32.4], ["M7", 81.132, 32.4], ["M7", 91.932, 32.4], ["M7", 102.732, 32.4], ["M7", 113.532, 32.4], ["M7", 124.332, 32.4], ["M7", 135.132, 32.4], ["M7", 145.932, 32.4], ["M7", 156.732, 32.4], ["M7", 167.532, 32.4], ["M7", 178.332, 32.4], ["M7", 189.132, 32.4], ["M7", 199.932, 32.4], ["M7", 210.732, 32.4], ["M7", 221.532, 32.4], ["M7", 232.332, 32.4], ["M7", 243.132, 32.4], ["M7", 253.932, 32.4], ["M7", 264.732, 32.4], ["M7", 275.532, 32.4], ["M7", 286.332, 32.4], ["M7", 297.132, 32.4], ["M7", 307.932, 32.4], ["M7", 318.732, 32.4], ["M7", 329.532, 32.4], ["M7", 340.332, 32.4],
    ["M7", 5.532, 54.0], ["M7", 16.332, 54.0], ["M7", 27.132, 54.0], ["M7", 37.932, 54.0], ["M7", 48.732, 54.0], ["M7", 59.532, 54.0], ["M7", 70.332, 54.0], ["M7", 81.132, 54.0], ["M7", 91.932, 54.0], ["M7", 102.732, 54.0], ["M7", 113.532, 54.0], ["M7", 124.332, 54.0], ["M7", 135.132, 54.0], ["M7", 145.932, 54.0], ["M7", 156.732, 54.0], ["M7", 167.532, 54.0], ["M7", 178.332, 54.0], ["M7", 189.132, 54.0], ["M7", 199.932, 54.0], ["M7", 210.732, 54.0], ["M7", 221.532, 54.0], ["M7", 232.332, 54.0], ["M7", 243.132, 54.0], ["M7", 253.932, 54.0], ["M7", 264.732, 54.0], ["M7", 275.532, 54.0], ["M7", 286.332, 54.0], ["M7", 297.132, 54.0], ["M7", 307.932, 54.0], ["M7", 318.732, 54.0], ["M7", 329.532, 54.0], ["M7", 340.332, 54.0],
    ["M7", 5.532, 75.6], ["M7", 16.332, 75.6], ["M7", 27.132, 75.6], ["M7", 37.932, 75.6], ["M7", 48.732, 75.6], ["M7", 59.532, 75.6], ["M7", 70.332, 75.6], ["M7", 81.132, 75.6], ["M7", 91.932, 75.6], ["M7", 102.732, 75.6], ["M7", 113.532, 75.6], ["M7", 124.332, 75.6], ["M7", 135.132, 75.6], ["M7", 145.932, 75.6], ["M7", 156.732, 75.6], ["M7", 167.532, 75.6], ["M7", 178.332, 75.6], ["M7", 189.132, 75.6], ["M7", 199.932, 75.6], ["M7", 210.732, 75.6], ["M7", 221.532, 75.6], ["M7", 232.332, 75.6], ["M7", 243.132, 75.6], ["M7", 253.932, 75.6], ["M7", 264.732, 75.6], ["M7", 275.532, 75.6], ["M7", 286.332, 75.6], ["M7", 297.132, 75.6], ["M7", 307.932, 75.6], ["M7", 318.732, 75.6], ["M7", 329.532, 75.6], ["M7", 340.332, 75.6],
    ["M7", 5.532, 97.2], ["M7", 16.332, 97.2], ["M7", 27.132, 97.2], ["M7", 37.932, 97.2], ["M7", 48.732, 97.2], ["M7", 59.532, 97.2], ["M7", 70.332, 97.2], ["M7", 81.132, 97.2], ["M7", 91.932, 97.2], ["M7", 102.732, 97.2], ["M7", 113.532, 97.2], ["M7", 124.332, 97.2], ["M7", 135.132, 97.2], ["M7", 145.932, 97.2], ["M7", 156.732, 97.2], ["M7", 167.532, 97.2], ["M7", 178.332, 97.2], ["M7", 189.132, 97.2], ["M7", 199.932, 97.2], ["M7", 210.732, 97.2], ["M7", 221.532, 97.2], ["M7", 232.332, 97.2], ["M7", 243.132, 97.2], ["M7", 253.932, 97.2], ["M7", 264.732, 97.2], ["M7", 275.532, 97.2], ["M7", 286.332, 97.2], ["M7", 297.132, 97.2], ["M7", 307.932, 97.2], ["M7", 318.732, 97.2], ["M7", 329.532, 97.2], ["M7", 340.332, 97.2],
    ["M7", 5.532, 118.8], ["M7", 16.332, 118.8], ["M7", 27.132, 118.8], ["M7", 37.932, 118.8], ["M7", 48.732, 118.8], ["M7", 59.532, 118.8], ["M7", 70.332, 118.8], ["M7", 81.132, 118.8], ["M7", 91.932, 118.8], ["M7", 102.732, 118.8], ["M7", 113.532, 118.8], ["M7", 124.332, 118.8], ["M7", 135.132, 118.8], ["M7", 145.932, 118.8], ["M7", 156.732, 118.8], ["M7", 167.532, 118.8], ["M7", 178.332, 118.8], ["M7", 189.132, 118.8], ["M7", 199.932, 118.8], ["M7", 210.732, 118.8], ["M7", 221.532, 118.8], ["M7", 232.332, 118.8], ["M7", 243.132, 118.8], ["M7", 253.932, 118.8], ["M7", 264.732, 118.8], ["M7", 275.532, 118.8], ["M7", 286.332, 118.8], ["M7", 297.132, 118.8], ["M7", 307.932, 118.8], ["M7", 318.732, 118.8], ["M7", 329.532, 118.8], ["M7", 340.332, 118.8],
    ["M7", 5.532, 140.4], ["M7", 16.332, 140.4], ["M7", 27.132, 140.4], ["M7", 37.932, 140.4], ["M7", 48.732, 140.4], ["M7", 59.532, 140.4], ["M7", 70.332, 140.4], ["M7", 81.132, 140.4], ["M7", 91.932, 140.4], ["M7", 102.732, 140.4], ["M7", 113.532, 140.4], ["M7", 124.332, 140.4], ["M7", 135.132, 140.4], ["M7", 145.932, 140.4], ["M7", 156.732, 140.4], ["M7", 167.532, 140.4], ["M7", 178.332, 140.4], ["M7", 189.132, 140.4], ["M7", 199.932, 140.4], ["M7", 210.732, 140.4], ["M7", 221.532, 140.4], ["M7", 232.332, 140.4], ["M7", 243.132, 140.4], ["M7", 253.932, 140.4], ["M7", 264.732, 140.4], ["M7", 275.532, 140.4], ["M7", 286.332, 140.4], ["M7", 297.132, 140.4], ["M7", 307.932, 140.4], ["M7", 318.732, 140.4], ["M7", 329.532, 140.4], ["M7", 340.332, 140.4],
    ["M7", 5.532, 162.0], ["M7", 16.332, 162.0], ["M7", 27.132, 162.0], ["M7", 37.932, 162.0], ["M7", 48.732, 162.0], ["M7", 59.532, 162.0], ["M7", 70.332, 162.0], ["M7", 81.132, 162.0], ["M7", 91.932, 162.0], ["M7", 102.732, 162.0], ["M7", 113.532, 162.0], ["M7", 124.332, 162.0], ["M7", 135.132, 162.0], ["M7", 145.932, 162.0], ["M7", 156.732, 162.0], ["M7", 167.532, 162.0], ["M7", 178.332, 162.0], ["M7", 189.132, 162.0], ["M7", 199.932, 162.0], ["M7", 210.732, 162.0], ["M7", 221.532, 162.0], ["M7", 232.332, 162.0], ["M7", 243.132, 162.0], ["M7", 253.932, 162.0], ["M7", 264.732, 162.0], ["M7", 275.532, 162.0], ["M7", 286.332, 162.0], ["M7", 297.132, 162.0], ["M7", 307.932, 162.0], ["M7", 318.732, 162.0], ["M7", 329.532, 162.0], ["M7", 340.332, 162.0],
]
sources.VSS = [
    ["M7", 4.860, 21.6], ["M7", 15.660, 21.6], ["M7", 26.460, 21.6], ["M7", 37.260, 21.6], ["M7", 48.060, 21.6], ["M7", 58.860, 21.6], ["M7", 69.660, 21.6], ["M7", 80.460, 21.6], ["M7", 91.260, 21.6], ["M7", 102.060, 21.6], ["M7", 112.860, 21.6], ["M7", 123.660, 21.6], ["M7", 134.460, 21.6], ["M7", 145.260, 21.6], ["M7", 156.060, 21.6], ["M7", 166.860, 21.6], ["M7", 177.660, 21.6], ["M7", 188.460, 21.6], ["M7", 199.260, 21.6], ["M7", 210.060, 21.6], ["M7", 220.860, 21.6], ["M7", 231.660, 21.6], ["M7", 242.460, 21.6], ["M7", 253.260, 21.6], ["M7", 264.060, 21.6], ["M7", 274.860, 21.6], ["M7", 285.660, 21.6], ["M7", 296.460, 21.6], ["M7", 307.260, 21.6], ["M7", 318.060, 21.6], ["M7", 328.860, 21.6], ["M7", 339.660, 21.6],
    ["M7", 4.860, 43.2], ["M7", 15.660, 43.2], ["M7", 26.460, 43.2], ["M7", 37.260, 43.2], ["M7", 48.060, 43.2], ["M7", 58.860, 43.2], ["M7", 69.660, 43.2], ["M7", 80.460, 43.2], ["M7", 91.260, 43.2], ["M7", 102.060, 43.2], ["M7", 112.860, 43.2], ["M7", 123.660, 43.2], ["M7", 134.460, 43.2], ["M7", 145.260, 43.2], ["M7", 156.060, 43.2], ["M7", 166.860, 43.2], ["M7", 177.660, 43.2], ["M7", 188.460, 43.2], ["M7", 199.260, 43.2], ["M7", 210.060, 43.2], ["M7", 220.860, 43.2], ["M7", 231.660, 43.2], ["M7", 242.460, 43.2], ["M7", 253.260, 43.2], ["M7", 264.060, 43.2], ["M7", 274.860, 43.2], ["M7", 285.660, 43.2], ["M7", 296.460, 43.2], ["M7", 307.260, 43.2], ["M7", 318.060, 43.2], ["M7", 328.860, 43.2], ["M7", 339.660, 43.2],
    ["M7", 4.860, 64.8], ["M7", 15.660, 64.8], ["M7", 26.460, 64.8], ["M7", 37.260, 64.8], ["M7", 48.060, 64.8], ["M7", 58.860, 64.8], ["M7", 69.660, 64.8], ["M7", 80.460, 64.8], ["M7", 91.260, 64.8], ["M7", 102.060, 64.8], ["M7", 112.860, 64.8], ["M7", 123.660, 64.8], ["M7", 134.460, 64.8], ["M7", 145.260, 64.8], ["M7", 156.060, 64.8], ["M7", 166.860, 64.8], ["M7", 177.660, 64.8], ["M7", 188.460, 64.8], ["M7", 199.260, 64.8], ["M7", 210.060, 64.8], ["M7", 220.860, 64.8], ["M7", 231.660, 64.8], ["M7", 242.460, 64.8], ["M7", 253.260, 64.8], ["M7", 264.060, 64.8], ["M7", 274.860, 64.8], ["M7", 285.660, 64.8], ["M7", 296.460, 64.8], ["M7", 307.260, 64.8], ["M7", 318.060, 64.8], ["M7", 328.860, 64.8], ["M7", 339.660, 64.8],
    ["M7", 4.860, 86.4], ["M7", 15.660, 86.4], ["M7", 26.460, 86.4], ["M7", 37.260, 86.4], ["M7", 48.060, 86.4], ["M7", 58.860, 86.4], ["M7", 69.660, 86.4], ["M7", 80.460, 86.4], ["M7", 91.260, 86.4], ["M7", 102.060, 86.4], ["M7", 112.860, 86.4], ["M7", 123.660, 86.4], ["M7", 134.460, 86.4], ["M7", 145.260, 86.4], ["M7", 156.060, 86.4], ["M7", 166.860, 86.4], ["M7", 177.660, 86.4], ["M7", 188.460, 86.4], ["M7", 199.260, 86.4], ["M7", 210.060, 86.4], ["M7", 220.860, 86.4], ["M7", 231.660, 86.4], ["M7", 242.460, 86.4], ["M7", 253.260, 86.4], ["M7", 264.060, 86.4], ["M7", 274.860, 86.4], ["M7", 285.660, 86.4], ["M7", 296.460, 86.4], ["M7", 307.260, 86.4], ["M7", 318.060, 86.4], ["M7", 328.860, 86.4], ["M7", 339.660, 86.4],
    ["M7", 4.860, 108.0], ["M7", 15.660, 108.0], ["M7", 26.460, 108.0], ["M7", 37.260, 108.0], ["M7", 48.060, 108.0], ["M7", 58.860, 108.0], ["M7", 69.660, 108.0], ["M7", 80.460, 108.0], ["M7", 91.260, 108.0], ["M7", 102.060, 108.0], ["M7", 112.860, 108.0], ["M7", 123.660, 108.0], ["M7", 134.460, 108.0], ["M7", 145.260, 108.0], ["M7", 156.060, 108.0], ["M7", 166.860, 108.0], ["M7", 177.660, 108.0], ["M7", 188.460, 108.0], ["M7", 199.260, 108.0], ["M7", 210.060, 108.0], ["M7", 220.860, 108.0], ["M7", 231.660, 108.0], ["M7", 242.460, 108.0], ["M7", 253.260, 108.0], ["M7", 264.060, 108.0], ["M7", 274.860, 108.0], ["M7", 285.660, 108.0], ["M7", 296.460, 108.0], ["M7", 307.260, 108.0], ["M7", 318.060, 108.0], ["M7", 328.860, 108.0], ["M7", 339.660, 108.0],
    ["M7", 4.860, 129.6], ["M7", 15.660, 129.6], ["M7", 26.460, 129.6], ["M7", 37.260, 129.6], ["M7", 48.060, 129.6], ["M7", 58.860, 129.6], ["M7", 69.660, 129.6], ["M7", 80.460, 129.6], ["M7", 91.260, 129.6], ["M7", 102.060, 129.6], ["M7", 112.860, 129.6], ["M7", 123.660, 129.6], ["M7", 134.460, 129.6], ["M7", 145.260, 129.6], ["M7", 156.060, 129.6], ["M7", 166.860, 129.6], ["M7", 177.660, 129.6], ["M7", 188.460, 129.6], ["M7", 199.260, 129.6], ["M7", 210.060, 129.6], ["M7", 220.860, 129.6], ["M7", 231.660, 129.6], ["M7", 242.460, 129.6], ["M7", 253.260, 129.6], ["M7", 264.060, 129.6], ["M7", 274.860, 129.6], ["M7", 285.660, 129.6], ["M7", 296.460, 129.6], ["M7", 307.260, 129.6], ["M7", 318.060, 129.6], ["M7", 328.860, 129.6], ["M7", 339.660, 129.6],
    ["M7", 4.860, 151.2], ["M7", 15.660, 151.2], ["M7", 26.460, 151.2], ["M7", 37.260, 151.2], ["M7", 48.060, 151.2], ["M7", 58.860, 151.2], ["M7", 69.660, 151.2], ["M7", 80.460, 151.2], ["M7", 91.260, 151.2], ["M7", 102.060, 151.2], ["M7", 112.860, 151.2], ["M7", 123.660, 151.2], ["M7", 134.460, 151.2], ["M7", 145.260, 151.2], ["M7", 156.060, 151.2], ["M7", 166.860, 151.2], ["M7", 177.660, 151.2], ["M7", 188.460, 151.2], ["M7", 199.260, 151.2], ["M7", 210.060, 151.2], ["M7", 220.860, 151.2], ["M7", 231.660, 151.2], ["M7", 242.460, 151.2], ["M7", 253.260, 151.2], ["M7", 264.060, 151.2], ["M7", 274.860, 151.2], ["M7", 285.660, 151.2], ["M7", 296.460, 151.2], ["M7", 307.260, 151.2], ["M7", 318.060, 151.2], ["M7", 328.860, 151.2], ["M7", 339.660, 151.2],
    ["M7", 4.860, 172.8], ["M7", 15.660, 172.8], ["M7", 26.460, 172.8], ["M7", 37.260, 172.8], ["M7", 48.060, 172.8], ["M7", 58.860, 172.8], ["M7", 69.660, 172.8], ["M7", 80.460, 172.8], ["M7", 91.260, 172.8], ["M7", 102.060, 172.8], ["M7", 112.860, 172.8], ["M7", 123.660, 172.8], ["M7", 134.460, 172.8], ["M7", 145.260, 172.8], ["M7", 156.060, 172.8], ["M7", 166.860, 172.8], ["M7", 177.660, 172.8], ["M7", 188.460, 172.8], ["M7", 199.260, 172.8], ["M7", 210.060, 172.8], ["M7", 220.860, 172.8], ["M7", 231.660, 172.8], ["M7", 242.460, 172.8], ["M7", 253.260, 172.8], ["M7", 264.060, 172.8], ["M7", 274.860, 172.8], ["M7", 285.660, 172.8], ["M7", 296.460, 172.8], ["M7", 307.260, 172.8], ["M7", 318.060, 172.8], ["M7", 328.860, 172.8], ["M7", 339.660, 172.8],
]

# CROSSINGS
# The clocks are asynchronous. Single bits pass two-stage synchronizers;
# words are held stable while a synchronized toggle announces them.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.access_acknowledge", "u_cdc.access_request", "u_cdc.cfg_ready*", "u_cdc.config_acknowledge", "u_cdc.config_request", "u_cdc.event_toggle", "u_cdc.core_state", "u_cdc.fabric_state"]
reason = "request, acknowledge and event toggles, and each domain's reset state and readiness, each a single bit into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write", "u_regs.access_target", "u_regs.access_address", "u_regs.mem_data"]
to = ["u_cdc.mem_write", "u_cdc.mem_target", "u_cdc.mem_address", "u_cdc.mem_write_data"]
reason = "the staged command and its data are held by the fabric until the core acknowledges or has seen the fabric's reset, which clears them only at its third edge; the core loads them on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.mem_write_data"]
to = ["u_regs.mem_data"]
reason = "the read word is held by the core after its acknowledge toggle, and a core reset leaves it as it is; the fabric loads it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.config_word"]
to = ["u_cdc.cfg_floor", "u_cdc.cfg_fraction", "u_cdc.cfg_point_base", "u_cdc.cfg_start_threshold"]
reason = "the configuration word is held by the fabric until the core acknowledges or has seen the fabric's reset, which returns it to its reset value only at its third edge; the core loads it on the synchronized request toggle"
