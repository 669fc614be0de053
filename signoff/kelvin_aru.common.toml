# Kelvin-ARU sign-off, shared part

# memories
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable field above bit 22 (INJ_* BEAT is [22:16]); the upper write data bits are ignored, as the register map states"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_penable"]
reason = "the slave ignores APB4 protection, and takes an access when psel is seen, so penable carries nothing it needs, as the interface specification states"

# resets
# Shift mode needs no entry. Its constraints hold both resets inactive, and sign-off does not
# search that mode for crossings.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
stages = 3
reason = "each reset enters a 3-flop synchronizer without a clear in every clock domain that uses it"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["apb_slave.request"]
stages = 2
reason = "four-phase request from pclk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["apb_bridge.acknowledge"]
stages = 2
reason = "four-phase acknowledge from clk into pclk"

[[crossing]]
scheme = "qualified"
from = ["apb_slave.request_write", "apb_slave.request_addr", "apb_slave.request_wdata", "apb_slave.request_strb"]
reason = "held stable while the request is high and sampled only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["apb_bridge.response_rdata", "apb_bridge.response_error"]
reason = "written only as an access is answered, in the cycle that the acknowledge rises, and left by the reset, so held stable until the next access is answered; sampled only once the synchronized acknowledge has risen"
