# The tile's modes, macros, power sources, crossings and listed cases, shared by the configurations of
# release 1.0 (mdet_tile.toml), of the leakage ECO of release 1.1 (mdet_tile_leakage.toml), of the
# repairs of release 1.2 (mdet_tile_repairs.toml) and of the sequencer mend of release 1.3
# (mdet_tile_feed.toml). Each of them includes this file and the specification's locked limits, and
# names its own design description and files.

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the scan ports carry nothing in mission mode and keep their shift-mode share of the period there
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/fakeram_256x64_model.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/fakeram7_128x64_model.sv"]

# feed points on a 50 um grid, on the M9 straps of each net
[power]
sources.VDD = [
    ["M9", 25.00, 25.00],
    ["M9", 25.00, 75.00],
    ["M9", 75.00, 25.00],
    ["M9", 75.00, 75.00],
    ["M9", 125.00, 25.00],
    ["M9", 125.00, 75.00],
    ["M9", 175.00, 25.00],
    ["M9", 175.00, 75.00],
    ["M9", 225.00, 25.00],
    ["M9", 225.00, 75.00],
    ["M9", 275.00, 25.00],
    ["M9", 275.00, 75.00],
    ["M9", 325.00, 25.00],
    ["M9", 325.00, 75.00],
    ["M9", 375.00, 25.00],
    ["M9", 375.00, 75.00]
]
sources.VSS = [
    ["M9", 31.25, 25.00],
    ["M9", 31.25, 75.00],
    ["M9", 81.25, 25.00],
    ["M9", 81.25, 75.00],
    ["M9", 131.25, 25.00],
    ["M9", 131.25, 75.00],
    ["M9", 181.25, 25.00],
    ["M9", 181.25, 75.00],
    ["M9", 231.25, 25.00],
    ["M9", 231.25, 75.00],
    ["M9", 281.25, 25.00],
    ["M9", 281.25, 75.00],
    ["M9", 331.25, 25.00],
    ["M9", 331.25, 75.00],
    ["M9", 381.25, 25.00],
    ["M9", 381.25, 75.00]
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "byte offset within a 32-bit register, which the register map ignores"

[[allow]]
what = "unread_input"
names = ["y_axis_tuser[12]", "y_axis_tuser[13]", "y_axis_tuser[14]", "y_axis_tuser[15]"]
reason = "bits of the block header that the interface leaves unused and ignores"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from pclk to clk flops"

# resets, asynchronous at the pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset enters a two-flop synchroniser of its own domain and acts synchronously after it"

# APB handshake, four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cr_req", "u_csr.cr_ack"]
modes = ["func"]
reason = "request from pclk to clk and acknowledge from clk to pclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cr_addr", "u_apb.cr_write", "u_apb.cr_wdata", "u_csr.cr_err", "u_csr.cr_rdata"]
modes = ["func"]
reason = "held stable while the request is up, and read only once the synchronised request or acknowledge has arrived"

# core reset status for the APB slave
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_last"]
modes = ["func"]
reason = "a register of the core domain, through a two-flop synchroniser into pclk"
