# ports that the locked limits leave out. The ready signals take the budget of their interface.
[[timing.port]]
name = "desc_tready"
modes = ["func"]
output_pct = [0.0, 39.94]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dec_tready"
modes = ["func"]
input_pct = [0.0, 50.07]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# supplies fed as from the chip's bumps, one bump of each rail every 40 um across and 50 um up.
# Each bump is a 16 um pad over one M9 strap and is taken as three points along it.
[power]
mode = "func"
sources.VDD = [
  ["M9", 10.36, 19.0], ["M9", 10.36, 25.0], ["M9", 10.36, 31.0], ["M9", 10.36, 69.0],
  ["M9", 10.36, 75.0], ["M9", 10.36, 81.0], ["M9", 10.36, 119.0], ["M9", 10.36, 125.0],
  ["M9", 10.36, 131.0], ["M9", 10.36, 169.0], ["M9", 10.36, 175.0], ["M9", 10.36, 181.0],
  ["M9", 50.36, 19.0], ["M9", 50.36, 25.0], ["M9", 50.36, 31.0], ["M9", 50.36, 69.0],
  ["M9", 50.36, 75.0], ["M9", 50.36, 81.0], ["M9", 50.36, 119.0], ["M9", 50.36, 125.0],
  ["M9", 50.36, 131.0], ["M9", 50.36, 169.0], ["M9", 50.36, 175.0], ["M9", 50.36, 181.0],
  ["M9", 90.36, 19.0], ["M9", 90.36, 25.0], ["M9", 90.36, 31.0], ["M9", 90.36, 69.0],
  ["M9", 90.36, 75.0], ["M9", 90.36, 81.0], ["M9", 90.36, 119.0], ["M9", 90.36, 125.0],
  ["M9", 90.36, 131.0], ["M9", 90.36, 169.0], ["M9", 90.36, 175.0], ["M9", 90.36, 181.0],
  ["M9", 130.36, 19.0], ["M9", 130.36, 25.0], ["M9", 130.36, 31.0], ["M9", 130.36, 69.0],
  ["M9", 130.36, 75.0], ["M9", 130.36, 81.0], ["M9", 130.36, 119.0], ["M9", 130.36, 125.0],
  ["M9", 130.36, 131.0], ["M9", 130.36, 169.0], ["M9", 130.36, 175.0], ["M9", 130.36, 181.0],
  ["M9", 170.36, 19.0], ["M9", 170.36, 25.0], ["M9", 170.36, 31.0], ["M9", 170.36, 69.0],
  ["M9", 170.36, 75.0], ["M9", 170.36, 81.0], ["M9", 170.36, 119.0], ["M9", 170.36, 125.0],
  ["M9", 170.36, 131.0], ["M9", 170.36, 169.0], ["M9", 170.36, 175.0], ["M9", 170.36, 181.0],
  ["M9", 210.36, 19.0], ["M9", 210.36, 25.0], ["M9", 210.36, 31.0], ["M9", 210.36, 69.0],
  ["M9", 210.36, 75.0], ["M9", 210.36, 81.0], ["M9", 210.36, 119.0], ["M9", 210.36, 125.0],
  ["M9", 210.36, 131.0], ["M9", 210.36, 169.0], ["M9", 210.36, 175.0], ["M9", 210.36, 181.0],
  ["M9", 250.36, 19.0], ["M9", 250.36, 25.0], ["M9", 250.36, 31.0], ["M9", 250.36, 69.0],
  ["M9", 250.36, 75.0], ["M9", 250.36, 81.0], ["M9", 250.36, 119.0], ["M9", 250.36, 125.0],
  ["M9", 250.36, 131.0], ["M9", 250.36, 169.0], ["M9", 250.36, 175.0], ["M9", 250.36, 181.0],
  ["M9", 290.36, 19.0], ["M9", 290.36, 25.0], ["M9", 290.36, 31.0], ["M9", 290.36, 69.0],
  ["M9", 290.36, 75.0], ["M9", 290.36, 81.0], ["M9", 290.36, 119.0], ["M9", 290.36, 125.0],
  ["M9", 290.36, 131.0], ["M9", 290.36, 169.0], ["M9", 290.36, 175.0], ["M9", 290.36, 181.0],
  ["M9", 330.36, 19.0], ["M9", 330.36, 25.0], ["M9", 330.36, 31.0], ["M9", 330.36, 69.0],
  ["M9", 330.36, 75.0], ["M9", 330.36, 81.0], ["M9", 330.36, 119.0], ["M9", 330.36, 125.0],
  ["M9", 330.36, 131.0], ["M9", 330.36, 169.0], ["M9", 330.36, 175.0], ["M9", 330.36, 181.0],
  ["M9", 370.36, 19.0], ["M9", 370.36, 25.0], ["M9", 370.36, 31.0], ["M9", 370.36, 69.0],
  ["M9", 370.36, 75.0], ["M9", 370.36, 81.0], ["M9", 370.36, 119.0], ["M9", 370.36, 125.0],
  ["M9", 370.36, 131.0], ["M9", 370.36, 169.0], ["M9", 370.36, 175.0], ["M9", 370.36, 181.0]
]
sources.VSS = [
  ["M9", 27.16, 19.0], ["M9", 27.16, 25.0], ["M9", 27.16, 31.0], ["M9", 27.16, 69.0],
  ["M9", 27.16, 75.0], ["M9", 27.16, 81.0], ["M9", 27.16, 119.0], ["M9", 27.16, 125.0],
  ["M9", 27.16, 131.0], ["M9", 27.16, 169.0], ["M9", 27.16, 175.0], ["M9", 27.16, 181.0],
  ["M9", 67.16, 19.0], ["M9", 67.16, 25.0], ["M9", 67.16, 31.0], ["M9", 67.16, 69.0],
  ["M9", 67.16, 75.0], ["M9", 67.16, 81.0], ["M9", 67.16, 119.0], ["M9", 67.16, 125.0],
  ["M9", 67.16, 131.0], ["M9", 67.16, 169.0], ["M9", 67.16, 175.0], ["M9", 67.16, 181.0],
  ["M9", 107.16, 19.0], ["M9", 107.16, 25.0], ["M9", 107.16, 31.0], ["M9", 107.16, 69.0],
  ["M9", 107.16, 75.0], ["M9", 107.16, 81.0], ["M9", 107.16, 119.0], ["M9", 107.16, 125.0],
  ["M9", 107.16, 131.0], ["M9", 107.16, 169.0], ["M9", 107.16, 175.0], ["M9", 107.16, 181.0],
  ["M9", 147.16, 19.0], ["M9", 147.16, 25.0], ["M9", 147.16, 31.0], ["M9", 147.16, 69.0],
  ["M9", 147.16, 75.0], ["M9", 147.16, 81.0], ["M9", 147.16, 119.0], ["M9", 147.16, 125.0],
  ["M9", 147.16, 131.0], ["M9", 147.16, 169.0], ["M9", 147.16, 175.0], ["M9", 147.16, 181.0],
  ["M9", 187.16, 19.0], ["M9", 187.16, 25.0], ["M9", 187.16, 31.0], ["M9", 187.16, 69.0],
  ["M9", 187.16, 75.0], ["M9", 187.16, 81.0], ["M9", 187.16, 119.0], ["M9", 187.16, 125.0],
  ["M9", 187.16, 131.0], ["M9", 187.16, 169.0], ["M9", 187.16, 175.0], ["M9", 187.16, 181.0],
  ["M9", 227.16, 19.0], ["M9", 227.16, 25.0], ["M9", 227.16, 31.0], ["M9", 227.16, 69.0],
  ["M9", 227.16, 75.0], ["M9", 227.16, 81.0], ["M9", 227.16, 119.0], ["M9", 227.16, 125.0],
  ["M9", 227.16, 131.0], ["M9", 227.16, 169.0], ["M9", 227.16, 175.0], ["M9", 227.16, 181.0],
  ["M9", 267.16, 19.0], ["M9", 267.16, 25.0], ["M9", 267.16, 31.0], ["M9", 267.16, 69.0],
  ["M9", 267.16, 75.0], ["M9", 267.16, 81.0], ["M9", 267.16, 119.0], ["M9", 267.16, 125.0],
  ["M9", 267.16, 131.0], ["M9", 267.16, 169.0], ["M9", 267.16, 175.0], ["M9", 267.16, 181.0],
  ["M9", 307.16, 19.0], ["M9", 307.16, 25.0], ["M9", 307.16, 31.0], ["M9", 307.16, 69.0],
  ["M9", 307.16, 75.0], ["M9", 307.16, 81.0], ["M9", 307.16, 119.0], ["M9", 307.16, 125.0],
  ["M9", 307.16, 131.0], ["M9", 307.16, 169.0], ["M9", 307.16, 175.0], ["M9", 307.16, 181.0],
  ["M9", 347.16, 19.0], ["M9", 347.16, 25.0], ["M9", 347.16, 31.0], ["M9", 347.16, 69.0],
  ["M9", 347.16, 75.0], ["M9", 347.16, 81.0], ["M9", 347.16, 119.0], ["M9", 347.16, 125.0],
  ["M9", 347.16, 131.0], ["M9", 347.16, 169.0], ["M9", 347.16, 175.0], ["M9", 347.16, 181.0],
  ["M9", 387.16, 19.0], ["M9", 387.16, 25.0], ["M9", 387.16, 31.0], ["M9", 387.16, 69.0],
  ["M9", 387.16, 75.0], ["M9", 387.16, 81.0], ["M9", 387.16, 119.0], ["M9", 387.16, 125.0],
  ["M9", 387.16, 131.0], ["M9", 387.16, 169.0], ["M9", 387.16, 175.0], ["M9", 387.16, 181.0]
]

# both resets are held inactive in shift, so this entry covers the functional mode alone
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "rst_n and presetn are asserted asynchronously and released through the two-flop reset synchronizers u_core_reset, u_port_reset and u_apb_reset, and rst_n also through u_core_reset_to_apb on pclk"

# the APB half of the command handshake is reset by either reset at the next pclk edge, and the core
# half by either reset and released only after the APB half
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_core_reset_to_apb.rst_n*", "u_control.core_up_in_apb*", "u_control.u_apb_reset.rst_n*"]
reason = "the core reset as the APB side holds it reaches the core through u_core_up_to_core, the APB half's release through u_apb_release_to_core, and the APB reset through u_apb_reset_to_core, all two-flop synchronizers, so that the core half never leaves reset before the APB half"

# command handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle*"]
reason = "the command request toggle enters the core domain through the two-flop synchronizer u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ack_toggle*"]
reason = "the command acknowledgment toggle enters the APB domain through the two-flop synchronizer u_ack_sync"

# data held across the handshake
[[crossing]]
scheme = "qualified"
from = ["u_control.request_opcode*", "u_control.request_address*", "u_control.request_select*", "u_control.data*", "u_control.control_enable*", "u_control.control_timeout*"]
reason = "command fields are held in the APB domain while busy and taken by the core only on new_request, which follows from u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_control.time_hold*", "u_control.ready_hold*", "u_control.count_hold*"]
reason = "the held status bank is written by the core before the acknowledgment toggle and read by the APB side only on complete, which follows from u_ack_sync"

# unused interface fields
[[allow]]
what = "unread_input"
names = ["desc_tdata[300]", "desc_tdata[304]", "desc_tdata[305]", "desc_tdata[306]", "desc_tdata[307]", "desc_tdata[308]", "desc_tdata[309]", "desc_tdata[310]", "desc_tdata[311]", "desc_tdata[312]", "desc_tdata[313]", "desc_tdata[314]", "desc_tdata[315]", "desc_tdata[316]", "desc_tdata[317]", "desc_tdata[318]", "desc_tdata[319]", "desc_tdata[320]", "desc_tdata[321]", "desc_tdata[322]", "desc_tdata[323]", "desc_tdata[324]", "desc_tdata[325]", "desc_tdata[326]", "desc_tdata[327]", "desc_tdata[328]", "desc_tdata[329]", "desc_tdata[330]", "desc_tdata[331]", "desc_tdata[332]", "desc_tdata[333]", "desc_tdata[334]", "desc_tdata[335]", "apb_pprot"]
reason = "Daetra-SLB interface, sections Descriptor and Ports: ipv6 and the TCP sequence number are carried only, and apb_pprot is ignored"

[[allow]]
what = "constant_output"
names = ["dec_tdata[77]", "dec_tdata[78]", "dec_tdata[79]", "dec_tdata[80]", "dec_tdata[81]", "dec_tdata[82]", "dec_tdata[83]", "dec_tdata[84]", "dec_tdata[85]", "dec_tdata[86]", "dec_tdata[87]", "dec_tdata[88]", "dec_tdata[89]", "dec_tdata[90]", "dec_tdata[91]", "dec_tdata[92]", "dec_tdata[93]", "dec_tdata[94]", "dec_tdata[95]"]
reason = "Daetra-SLB interface, section Decision: decision bits 95:77 are zero"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and the chains stitched after global placement"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]
