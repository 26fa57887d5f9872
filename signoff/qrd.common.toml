# The engine's sign-off report that levels reads. make signoff points it
# at the engine run of the same make.
[vars]
engine_report = "build/signoff/qrd_engine/report.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "qrd_engine"
lef = "build/qrd_engine/view/qrd_engine.lef"
gds = "build/qrd_engine/6_final.gds"
report = "$engine_report"
lib = { slow = "build/qrd_engine/view/qrd_engine_SS.lib", typical = "build/qrd_engine/view/qrd_engine_TT.lib", fast = "build/qrd_engine/view/qrd_engine_FF.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/qrd.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/qrd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrd.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location, and the RTL ties scan_out low"

# CROSSINGS
# Both resets are asynchronous inputs that only a two-stage synchronizer of
# their own domain reads. In shift, scan_mode holds the internal resets off.
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "asynchronous reset pins, each synchronized in its own domain and then used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode forces the synchronized resets inactive, so the reset pins reach no logic in shift"

# SCAN INPUTS OF THE ENGINES
# In func and bist scan_en is held at 0, so the engines' scan flops take
# their functional inputs, and the scan inputs carry no setup constraint.
# The chains shift only in shift mode, where these ports are timed at 10 ns.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_engine[*].u_engine.scan_in"]
modes = ["func", "bist"]
reason = "scan data into the engines, read by their scan flops only while scan_en is 1, which func and bist hold at 0"

# REGISTER PORT
# The request and acknowledge cross as levels through two-stage
# synchronizers, and so does the core's reset state. The captured access and
# the read data are held while the level that qualifies them crosses.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge", "u_reg_port.core_up"]
reason = "four-phase request and acknowledge levels, and the core reset state that keeps reg_ack low"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_addr", "u_reg_port.request_wdata"]
reason = "loaded only when a request is accepted and held until its acknowledge returns, and taken in clk on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_data"]
reason = "loaded before the acknowledge rises and held while it is high, and taken in reg_clk on the synchronized acknowledge"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide for the chip's register bus, and the only writable bit in the register map is bit 0 of the BIST start register"

# POWER
# The supply bumps on M9, VDD and VSS alternating on a grid of sites 35 um
# apart, generated from the top's grid by flow/scripts/bumps.tcl (make
# qrd-bumps), three source points a bump on each strap under its pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 23.000, 12.167],
  ["M9", 23.000, 17.500],
  ["M9", 23.000, 22.833],
  ["M9", 17.000, 12.167],
  ["M9", 17.000, 17.500],
  ["M9", 17.000, 22.833],
  ["M9", 11.000, 12.167],
  ["M9", 11.000, 17.500],
  ["M9", 11.000, 22.833],
  ["M9", 95.000, 12.167],
  ["M9", 95.000, 17.500],
  ["M9", 95.000, 22.833],
  ["M9", 89.000, 12.167],
  ["M9", 89.000, 17.500],
  ["M9", 89.000, 22.833],
  ["M9", 83.000, 12.167],
  ["M9", 83.000, 17.500],
  ["M9", 83.000, 22.833],
  ["M9", 161.000, 12.167],
  ["M9", 161.000, 17.500],
  ["M9", 161.000, 22.833],
  ["M9", 155.000, 12.167],
  ["M9", 155.000, 17.500],
  ["M9", 155.000, 22.833],
  ["M9", 149.000, 12.167],
  ["M9", 149.000, 17.500],
  ["M9", 149.000, 22.833],
  ["M9", 233.000, 12.167],
  ["M9", 233.000, 17.500],
  ["M9", 233.000, 22.833],
  ["M9", 227.000, 12.167],
  ["M9", 227.000, 17.500],
  ["M9", 227.000, 22.833],
  ["M9", 221.000, 12.167],
  ["M9", 221.000, 17.500],
  ["M9", 221.000, 22.833],
  ["M9", 305.000, 12.167],
  ["M9", 305.000, 17.500],
  ["M9", 305.000, 22.833],
  ["M9", 299.000, 12.167],
  ["M9", 299.000, 17.500],
  ["M9", 299.000, 22.833],
  ["M9", 293.000, 12.167],
  ["M9", 293.000, 17.500],
  ["M9", 293.000, 22.833],
  ["M9", 371.000, 12.167],
  ["M9", 371.000, 17.500],
  ["M9", 371.000, 22.833],
  ["M9", 365.000, 12.167],
  ["M9", 365.000, 17.500],
  ["M9", 365.000, 22.833],
  ["M9", 359.000, 12.167],
  ["M9", 359.000, 17.500],
  ["M9", 359.000, 22.833],
  ["M9", 443.000, 12.167],
  ["M9", 443.000, 17.500],
  ["M9", 443.000, 22.833],
  ["M9", 437.000, 12.167],
  ["M9", 437.000, 17.500],
  ["M9", 437.000, 22.833],
  ["M9", 431.000, 12.167],
  ["M9", 431.000, 17.500],
  ["M9", 431.000, 22.833],
  ["M9", 515.000, 12.167],
  ["M9", 515.000, 17.500],
  ["M9", 515.000, 22.833],
  ["M9", 509.000, 12.167],
  ["M9", 509.000, 17.500],
  ["M9", 509.000, 22.833],
  ["M9", 503.000, 12.167],
  ["M9", 503.000, 17.500],
  ["M9", 503.000, 22.833],
  ["M9", 59.000, 47.167],
  ["M9", 59.000, 52.500],
  ["M9", 59.000, 57.833],
  ["M9", 53.000, 47.167],
  ["M9", 53.000, 52.500],
  ["M9", 53.000, 57.833],
  ["M9", 47.000, 47.167],
  ["M9", 47.000, 52.500],
  ["M9", 47.000, 57.833],
  ["M9", 131.000, 47.167],
  ["M9", 131.000, 52.500],
  ["M9", 131.000, 57.833],
  ["M9", 125.000, 47.167],
  ["M9", 125.000, 52.500],
  ["M9", 125.000, 57.833],
  ["M9", 119.000, 47.167],
  ["M9", 119.000, 52.500],
  ["M9", 119.000, 57.833],
  ["M9", 197.000, 47.167],
  ["M9", 197.000, 52.500],
  ["M9", 197.000, 57.833],
  ["M9", 191.000, 47.167],
  ["M9", 191.000, 52.500],
  ["M9", 191.000, 57.833],
  ["M9", 185.000, 47.167],
  ["M9", 185.000, 52.500],
  ["M9", 185.000, 57.833],
  ["M9", 269.000, 47.167],
  ["M9", 269.000, 52.500],
  ["M9", 269.000, 57.833],
  ["M9", 263.000, 47.167],
  ["M9", 263.000, 52.500],
  ["M9", 263.000, 57.833],
  ["M9", 257.000, 47.167],
  ["M9", 257.000, 52.500],
  ["M9", 257.000, 57.833],
  ["M9", 341.000, 47.167],
  ["M9", 341.000, 52.500],
  ["M9", 341.000, 57.833],
  ["M9", 335.000, 47.167],
  ["M9", 335.000, 52.500],
  ["M9", 335.000, 57.833],
  ["M9", 329.000, 47.167],
  ["M9", 329.000, 52.500],
  ["M9", 329.000, 57.833],
  ["M9", 407.000, 47.167],
  ["M9", 407.000, 52.500],
  ["M9", 407.000, 57.833],
  ["M9", 401.000, 47.167],
  ["M9", 401.000, 52.500],
  ["M9", 401.000, 57.833],
  ["M9", 395.000, 47.167],
  ["M9", 395.000, 52.500],
  ["M9", 395.000, 57.833],
  ["M9", 479.000, 47.167],
  ["M9", 479.000, 52.500],
  ["M9", 479.000, 57.833],
  ["M9", 473.000, 47.167],
  ["M9", 473.000, 52.500],
  ["M9", 473.000, 57.833],
  ["M9", 467.000, 47.167],
  ["M9", 467.000, 52.500],
  ["M9", 467.000, 57.833],
  ["M9", 551.000, 47.167],
  ["M9", 551.000, 52.500],
  ["M9", 551.000, 57.833],
  ["M9", 545.000, 47.167],
  ["M9", 545.000, 52.500],
  ["M9", 545.000, 57.833],
  ["M9", 539.000, 47.167],
  ["M9", 539.000, 52.500],
  ["M9", 539.000, 57.833],
  ["M9", 23.000, 82.167],
  ["M9", 23.000, 87.500],
  ["M9", 23.000, 92.833],
  ["M9", 17.000, 82.167],
  ["M9", 17.000, 87.500],
  ["M9", 17.000, 92.833],
  ["M9", 11.000, 82.167],
  ["M9", 11.000, 87.500],
  ["M9", 11.000, 92.833],
  ["M9", 95.000, 82.167],
  ["M9", 95.000, 87.500],
  ["M9", 95.000, 92.833],
  ["M9", 89.000, 82.167],
  ["M9", 89.000, 87.500],
  ["M9", 89.000, 92.833],
  ["M9", 83.000, 82.167],
  ["M9", 83.000, 87.500],
  ["M9", 83.000, 92.833],
  ["M9", 161.000, 82.167],
  ["M9", 161.000, 87.500],
  ["M9", 161.000, 92.833],
  ["M9", 155.000, 82.167],
  ["M9", 155.000, 87.500],
  ["M9", 155.000, 92.833],
  ["M9", 149.000, 82.167],
  ["M9", 149.000, 87.500],
  ["M9", 149.000, 92.833],
  ["M9", 233.000, 82.167],
  ["M9", 233.000, 87.500],
  ["M9", 233.000, 92.833],
  ["M9", 227.000, 82.167],
  ["M9", 227.000, 87.500],
  ["M9", 227.000, 92.833],
  ["M9", 221.000, 82.167],
  ["M9", 221.000, 87.500],
  ["M9", 221.000, 92.833],
  ["M9", 305.000, 82.167],
  ["M9", 305.000, 87.500],
  ["M9", 305.000, 92.833],
  ["M9", 299.000, 82.167],
  ["M9", 299.000, 87.500],
  ["M9", 299.000, 92.833],
  ["M9", 293.000, 82.167],
  ["M9", 293.000, 87.500],
  ["M9", 293.000, 92.833],
  ["M9", 371.000, 82.167],
  ["M9", 371.000, 87.500],
  ["M9", 371.000, 92.833],
  ["M9", 365.000, 82.167],
  ["M9", 365.000, 87.500],
  ["M9", 365.000, 92.833],
  ["M9", 359.000, 82.167],
  ["M9", 359.000, 87.500],
  ["M9", 359.000, 92.833],
  ["M9", 443.000, 82.167],
  ["M9", 443.000, 87.500],
  ["M9", 443.000, 92.833],
  ["M9", 437.000, 82.167],
  ["M9", 437.000, 87.500],
  ["M9", 437.000, 92.833],
  ["M9", 431.000, 82.167],
  ["M9", 431.000, 87.500],
  ["M9", 431.000, 92.833],
  ["M9", 515.000, 82.167],
  ["M9", 515.000, 87.500],
  ["M9", 515.000, 92.833],
  ["M9", 509.000, 82.167],
  ["M9", 509.000, 87.500],
  ["M9", 509.000, 92.833],
  ["M9", 503.000, 82.167],
  ["M9", 503.000, 87.500],
  ["M9", 503.000, 92.833],
  ["M9", 59.000, 117.167],
  ["M9", 59.000, 122.500],
  ["M9", 59.000, 127.833],
  ["M9", 53.000, 117.167],
  ["M9", 53.000, 122.500],
  ["M9", 53.000, 127.833],
  ["M9", 47.000, 117.167],
  ["M9", 47.000, 122.500],
  ["M9", 47.000, 127.833],
  ["M9", 131.000, 117.167],
  ["M9", 131.000, 122.500],
  ["M9", 131.000, 127.833],
  ["M9", 125.000, 117.167],
  ["M9", 125.000, 122.500],
  ["M9", 125.000, 127.833],
  ["M9", 119.000, 117.167],
  ["M9", 119.000, 122.500],
  ["M9", 119.000, 127.833],
  ["M9", 23.000, 152.167],
  ["M9", 23.000, 157.500],
  ["M9", 23.000, 162.833],
  ["M9", 17.000, 152.167],
  ["M9", 17.000, 157.500],
  ["M9", 17.000, 162.833],
  ["M9", 11.000, 152.167],
  ["M9", 11.000, 157.500],
  ["M9", 11.000, 162.833],
  ["M9", 95.000, 152.167],
  ["M9", 95.000, 157.500],
  ["M9", 95.000, 162.833],
  ["M9", 89.000, 152.167],
  ["M9", 89.000, 157.500],
  ["M9", 89.000, 162.833],
  ["M9", 83.000, 152.167],
  ["M9", 83.000, 157.500],
  ["M9", 83.000, 162.833],
  ["M9", 59.000, 187.167],
  ["M9", 59.000, 192.500],
  ["M9", 59.000, 197.833],
  ["M9", 53.000, 187.167],
  ["M9", 53.000, 192.500],
  ["M9", 53.000, 197.833],
  ["M9", 47.000, 187.167],
  ["M9", 47.000, 192.500],
  ["M9", 47.000, 197.833],
  ["M9", 131.000, 187.167],
  ["M9", 131.000, 192.500],
  ["M9", 131.000, 197.833],
  ["M9", 125.000, 187.167],
  ["M9", 125.000, 192.500],
  ["M9", 125.000, 197.833],
  ["M9", 119.000, 187.167],
  ["M9", 119.000, 192.500],
  ["M9", 119.000, 197.833],
  ["M9", 23.000, 222.167],
  ["M9", 23.000, 227.500],
  ["M9", 23.000, 232.833],
  ["M9", 17.000, 222.167],
  ["M9", 17.000, 227.500],
  ["M9", 17.000, 232.833],
  ["M9", 11.000, 222.167],
  ["M9", 11.000, 227.500],
  ["M9", 11.000, 232.833],
  ["M9", 95.000, 222.167],
  ["M9", 95.000, 227.500],
  ["M9", 95.000, 232.833],
  ["M9", 89.000, 222.167],
  ["M9", 89.000, 227.500],
  ["M9", 89.000, 232.833],
  ["M9", 83.000, 222.167],
  ["M9", 83.000, 227.500],
  ["M9", 83.000, 232.833],
  ["M9", 59.000, 257.167],
  ["M9", 59.000, 262.500],
  ["M9", 59.000, 267.833],
  ["M9", 53.000, 257.167],
  ["M9", 53.000, 262.500],
  ["M9", 53.000, 267.833],
  ["M9", 47.000, 257.167],
  ["M9", 47.000, 262.500],
  ["M9", 47.000, 267.833],
  ["M9", 131.000, 257.167],
  ["M9", 131.000, 262.500],
  ["M9", 131.000, 267.833],
  ["M9", 125.000, 257.167],
  ["M9", 125.000, 262.500],
  ["M9", 125.000, 267.833],
  ["M9", 119.000, 257.167],
  ["M9", 119.000, 262.500],
  ["M9", 119.000, 267.833],
  ["M9", 23.000, 292.167],
  ["M9", 23.000, 297.500],
  ["M9", 23.000, 302.833],
  ["M9", 17.000, 292.167],
  ["M9", 17.000, 297.500],
  ["M9", 17.000, 302.833],
  ["M9", 11.000, 292.167],
  ["M9", 11.000, 297.500],
  ["M9", 11.000, 302.833],
  ["M9", 95.000, 292.167],
  ["M9", 95.000, 297.500],
  ["M9", 95.000, 302.833],
  ["M9", 89.000, 292.167],
  ["M9", 89.000, 297.500],
  ["M9", 89.000, 302.833],
  ["M9", 83.000, 292.167],
  ["M9", 83.000, 297.500],
  ["M9", 83.000, 302.833],
  ["M9", 59.000, 327.167],
  ["M9", 59.000, 332.500],
  ["M9", 59.000, 337.833],
  ["M9", 53.000, 327.167],
  ["M9", 53.000, 332.500],
  ["M9", 53.000, 337.833],
  ["M9", 47.000, 327.167],
  ["M9", 47.000, 332.500],
  ["M9", 47.000, 337.833],
  ["M9", 131.000, 327.167],
  ["M9", 131.000, 332.500],
  ["M9", 131.000, 337.833],
  ["M9", 125.000, 327.167],
  ["M9", 125.000, 332.500],
  ["M9", 125.000, 337.833],
  ["M9", 119.000, 327.167],
  ["M9", 119.000, 332.500],
  ["M9", 119.000, 337.833],
  ["M9", 23.000, 362.167],
  ["M9", 23.000, 367.500],
  ["M9", 23.000, 372.833],
  ["M9", 17.000, 362.167],
  ["M9", 17.000, 367.500],
  ["M9", 17.000, 372.833],
  ["M9", 11.000, 362.167],
  ["M9", 11.000, 367.500],
  ["M9", 11.000, 372.833],
  ["M9", 95.000, 362.167],
  ["M9", 95.000, 367.500],
  ["M9", 95.000, 372.833],
  ["M9", 89.000, 362.167],
  ["M9", 89.000, 367.500],
  ["M9", 89.000, 372.833],
  ["M9", 83.000, 362.167],
  ["M9", 83.000, 367.500],
  ["M9", 83.000, 372.833],
  ["M9", 59.000, 397.167],
  ["M9", 59.000, 402.500],
  ["M9", 59.000, 407.833],
  ["M9", 53.000, 397.167],
  ["M9", 53.000, 402.500],
  ["M9", 53.000, 407.833],
  ["M9", 47.000, 397.167],
  ["M9", 47.000, 402.500],
  ["M9", 47.000, 407.833],
  ["M9", 131.000, 397.167],
  ["M9", 131.000, 402.500],
  ["M9", 131.000, 407.833],
  ["M9", 125.000, 397.167],
  ["M9", 125.000, 402.500],
  ["M9", 125.000, 407.833],
  ["M9", 119.000, 397.167],
  ["M9", 119.000, 402.500],
  ["M9", 119.000, 407.833],
  ["M9", 23.000, 432.167],
  ["M9", 23.000, 437.500],
  ["M9", 23.000, 442.833],
  ["M9", 17.000, 432.167],
  ["M9", 17.000, 437.500],
  ["M9", 17.000, 442.833],
  ["M9", 11.000, 432.167],
  ["M9", 11.000, 437.500],
  ["M9", 11.000, 442.833],
  ["M9", 95.000, 432.167],
  ["M9", 95.000, 437.500],
  ["M9", 95.000, 442.833],
  ["M9", 89.000, 432.167],
  ["M9", 89.000, 437.500],
  ["M9", 89.000, 442.833],
  ["M9", 83.000, 432.167],
  ["M9", 83.000, 437.500],
  ["M9", 83.000, 442.833],
  ["M9", 59.000, 467.167],
  ["M9", 59.000, 472.500],
  ["M9", 59.000, 477.833],
  ["M9", 53.000, 467.167],
  ["M9", 53.000, 472.500],
  ["M9", 53.000, 477.833],
  ["M9", 47.000, 467.167],
  ["M9", 47.000, 472.500],
  ["M9", 47.000, 477.833],
  ["M9", 131.000, 467.167],
  ["M9", 131.000, 472.500],
  ["M9", 131.000, 477.833],
  ["M9", 125.000, 467.167],
  ["M9", 125.000, 472.500],
  ["M9", 125.000, 477.833],
  ["M9", 119.000, 467.167],
  ["M9", 119.000, 472.500],
  ["M9", 119.000, 477.833],
  ["M9", 23.000, 502.167],
  ["M9", 23.000, 507.500],
  ["M9", 23.000, 512.833],
  ["M9", 17.000, 502.167],
  ["M9", 17.000, 507.500],
  ["M9", 17.000, 512.833],
  ["M9", 11.000, 502.167],
  ["M9", 11.000, 507.500],
  ["M9", 11.000, 512.833],
  ["M9", 95.000, 502.167],
  ["M9", 95.000, 507.500],
  ["M9", 95.000, 512.833],
  ["M9", 89.000, 502.167],
  ["M9", 89.000, 507.500],
  ["M9", 89.000, 512.833],
  ["M9", 83.000, 502.167],
  ["M9", 83.000, 507.500],
  ["M9", 83.000, 512.833],
  ["M9", 59.000, 537.167],
  ["M9", 59.000, 542.500],
  ["M9", 59.000, 547.833],
  ["M9", 53.000, 537.167],
  ["M9", 53.000, 542.500],
  ["M9", 53.000, 547.833],
  ["M9", 47.000, 537.167],
  ["M9", 47.000, 542.500],
  ["M9", 47.000, 547.833],
  ["M9", 131.000, 537.167],
  ["M9", 131.000, 542.500],
  ["M9", 131.000, 547.833],
  ["M9", 125.000, 537.167],
  ["M9", 125.000, 542.500],
  ["M9", 125.000, 547.833],
  ["M9", 119.000, 537.167],
  ["M9", 119.000, 542.500],
  ["M9", 119.000, 547.833],
  ["M9", 23.000, 572.167],
  ["M9", 23.000, 577.500],
  ["M9", 23.000, 582.833],
  ["M9", 17.000, 572.167],
  ["M9", 17.000, 577.500],
  ["M9", 17.000, 582.833],
  ["M9", 11.000, 572.167],
  ["M9", 11.000, 577.500],
  ["M9", 11.000, 582.833],
  ["M9", 95.000, 572.167],
  ["M9", 95.000, 577.500],
  ["M9", 95.000, 582.833],
  ["M9", 89.000, 572.167],
  ["M9", 89.000, 577.500],
  ["M9", 89.000, 582.833],
  ["M9", 83.000, 572.167],
  ["M9", 83.000, 577.500],
  ["M9", 83.000, 582.833],
  ["M9", 59.000, 607.167],
  ["M9", 59.000, 612.500],
  ["M9", 59.000, 617.833],
  ["M9", 53.000, 607.167],
  ["M9", 53.000, 612.500],
  ["M9", 53.000, 617.833],
  ["M9", 47.000, 607.167],
  ["M9", 47.000, 612.500],
  ["M9", 47.000, 617.833],
  ["M9", 131.000, 607.167],
  ["M9", 131.000, 612.500],
  ["M9", 131.000, 617.833],
  ["M9", 125.000, 607.167],
  ["M9", 125.000, 612.500],
  ["M9", 125.000, 617.833],
  ["M9", 119.000, 607.167],
  ["M9", 119.000, 612.500],
  ["M9", 119.000, 617.833],
  ["M9", 23.000, 642.167],
  ["M9", 23.000, 647.500],
  ["M9", 23.000, 652.833],
  ["M9", 17.000, 642.167],
  ["M9", 17.000, 647.500],
  ["M9", 17.000, 652.833],
  ["M9", 11.000, 642.167],
  ["M9", 11.000, 647.500],
  ["M9", 11.000, 652.833],
  ["M9", 95.000, 642.167],
  ["M9", 95.000, 647.500],
  ["M9", 95.000, 652.833],
  ["M9", 89.000, 642.167],
  ["M9", 89.000, 647.500],
  ["M9", 89.000, 652.833],
  ["M9", 83.000, 642.167],
  ["M9", 83.000, 647.500],
  ["M9", 83.000, 652.833]
]
sources.VSS = [
  ["M9", 56.000, 12.167],
  ["M9", 56.000, 17.500],
  ["M9", 56.000, 22.833],
  ["M9", 50.000, 12.167],
  ["M9", 50.000, 17.500],
  ["M9", 50.000, 22.833],
  ["M9", 44.000, 12.167],
  ["M9", 44.000, 17.500],
  ["M9", 44.000, 22.833],
  ["M9", 128.000, 12.167],
  ["M9", 128.000, 17.500],
  ["M9", 128.000, 22.833],
  ["M9", 122.000, 12.167],
  ["M9", 122.000, 17.500],
  ["M9", 122.000, 22.833],
  ["M9", 116.000, 12.167],
  ["M9", 116.000, 17.500],
  ["M9", 116.000, 22.833],
  ["M9", 200.000, 12.167],
  ["M9", 200.000, 17.500],
  ["M9", 200.000, 22.833],
  ["M9", 194.000, 12.167],
  ["M9", 194.000, 17.500],
  ["M9", 194.000, 22.833],
  ["M9", 188.000, 12.167],
  ["M9", 188.000, 17.500],
  ["M9", 188.000, 22.833],
  ["M9", 266.000, 12.167],
  ["M9", 266.000, 17.500],
  ["M9", 266.000, 22.833],
  ["M9", 260.000, 12.167],
  ["M9", 260.000, 17.500],
  ["M9", 260.000, 22.833],
  ["M9", 254.000, 12.167],
  ["M9", 254.000, 17.500],
  ["M9", 254.000, 22.833],
  ["M9", 338.000, 12.167],
  ["M9", 338.000, 17.500],
  ["M9", 338.000, 22.833],
  ["M9", 332.000, 12.167],
  ["M9", 332.000, 17.500],
  ["M9", 332.000, 22.833],
  ["M9", 326.000, 12.167],
  ["M9", 326.000, 17.500],
  ["M9", 326.000, 22.833],
  ["M9", 410.000, 12.167],
  ["M9", 410.000, 17.500],
  ["M9", 410.000, 22.833],
  ["M9", 404.000, 12.167],
  ["M9", 404.000, 17.500],
  ["M9", 404.000, 22.833],
  ["M9", 398.000, 12.167],
  ["M9", 398.000, 17.500],
  ["M9", 398.000, 22.833],
  ["M9", 476.000, 12.167],
  ["M9", 476.000, 17.500],
  ["M9", 476.000, 22.833],
  ["M9", 470.000, 12.167],
  ["M9", 470.000, 17.500],
  ["M9", 470.000, 22.833],
  ["M9", 464.000, 12.167],
  ["M9", 464.000, 17.500],
  ["M9", 464.000, 22.833],
  ["M9", 548.000, 12.167],
  ["M9", 548.000, 17.500],
  ["M9", 548.000, 22.833],
  ["M9", 542.000, 12.167],
  ["M9", 542.000, 17.500],
  ["M9", 542.000, 22.833],
  ["M9", 536.000, 12.167],
  ["M9", 536.000, 17.500],
  ["M9", 536.000, 22.833],
  ["M9", 26.000, 47.167],
  ["M9", 26.000, 52.500],
  ["M9", 26.000, 57.833],
  ["M9", 20.000, 47.167],
  ["M9", 20.000, 52.500],
  ["M9", 20.000, 57.833],
  ["M9", 14.000, 47.167],
  ["M9", 14.000, 52.500],
  ["M9", 14.000, 57.833],
  ["M9", 92.000, 47.167],
  ["M9", 92.000, 52.500],
  ["M9", 92.000, 57.833],
  ["M9", 86.000, 47.167],
  ["M9", 86.000, 52.500],
  ["M9", 86.000, 57.833],
  ["M9", 80.000, 47.167],
  ["M9", 80.000, 52.500],
  ["M9", 80.000, 57.833],
  ["M9", 164.000, 47.167],
  ["M9", 164.000, 52.500],
  ["M9", 164.000, 57.833],
  ["M9", 158.000, 47.167],
  ["M9", 158.000, 52.500],
  ["M9", 158.000, 57.833],
  ["M9", 152.000, 47.167],
  ["M9", 152.000, 52.500],
  ["M9", 152.000, 57.833],
  ["M9", 236.000, 47.167],
  ["M9", 236.000, 52.500],
  ["M9", 236.000, 57.833],
  ["M9", 230.000, 47.167],
  ["M9", 230.000, 52.500],
  ["M9", 230.000, 57.833],
  ["M9", 224.000, 47.167],
  ["M9", 224.000, 52.500],
  ["M9", 224.000, 57.833],
  ["M9", 302.000, 47.167],
  ["M9", 302.000, 52.500],
  ["M9", 302.000, 57.833],
  ["M9", 296.000, 47.167],
  ["M9", 296.000, 52.500],
  ["M9", 296.000, 57.833],
  ["M9", 290.000, 47.167],
  ["M9", 290.000, 52.500],
  ["M9", 290.000, 57.833],
  ["M9", 374.000, 47.167],
  ["M9", 374.000, 52.500],
  ["M9", 374.000, 57.833],
  ["M9", 368.000, 47.167],
  ["M9", 368.000, 52.500],
  ["M9", 368.000, 57.833],
  ["M9", 362.000, 47.167],
  ["M9", 362.000, 52.500],
  ["M9", 362.000, 57.833],
  ["M9", 446.000, 47.167],
  ["M9", 446.000, 52.500],
  ["M9", 446.000, 57.833],
  ["M9", 440.000, 47.167],
  ["M9", 440.000, 52.500],
  ["M9", 440.000, 57.833],
  ["M9", 434.000, 47.167],
  ["M9", 434.000, 52.500],
  ["M9", 434.000, 57.833],
  ["M9", 512.000, 47.167],
  ["M9", 512.000, 52.500],
  ["M9", 512.000, 57.833],
  ["M9", 506.000, 47.167],
  ["M9", 506.000, 52.500],
  ["M9", 506.000, 57.833],
  ["M9", 500.000, 47.167],
  ["M9", 500.000, 52.500],
  ["M9", 500.000, 57.833],
  ["M9", 56.000, 82.167],
  ["M9", 56.000, 87.500],
  ["M9", 56.000, 92.833],
  ["M9", 50.000, 82.167],
  ["M9", 50.000, 87.500],
  ["M9", 50.000, 92.833],
  ["M9", 44.000, 82.167],
  ["M9", 44.000, 87.500],
  ["M9", 44.000, 92.833],
  ["M9", 128.000, 82.167],
  ["M9", 128.000, 87.500],
  ["M9", 128.000, 92.833],
  ["M9", 122.000, 82.167],
  ["M9", 122.000, 87.500],
  ["M9", 122.000, 92.833],
  ["M9", 116.000, 82.167],
  ["M9", 116.000, 87.500],
  ["M9", 116.000, 92.833],
  ["M9", 200.000, 82.167],
  ["M9", 200.000, 87.500],
  ["M9", 200.000, 92.833],
  ["M9", 194.000, 82.167],
  ["M9", 194.000, 87.500],
  ["M9", 194.000, 92.833],
  ["M9", 188.000, 82.167],
  ["M9", 188.000, 87.500],
  ["M9", 188.000, 92.833],
  ["M9", 266.000, 82.167],
  ["M9", 266.000, 87.500],
  ["M9", 266.000, 92.833],
  ["M9", 260.000, 82.167],
  ["M9", 260.000, 87.500],
  ["M9", 260.000, 92.833],
  ["M9", 254.000, 82.167],
  ["M9", 254.000, 87.500],
  ["M9", 254.000, 92.833],
  ["M9", 338.000, 82.167],
  ["M9", 338.000, 87.500],
  ["M9", 338.000, 92.833],
  ["M9", 332.000, 82.167],
  ["M9", 332.000, 87.500],
  ["M9", 332.000, 92.833],
  ["M9", 326.000, 82.167],
  ["M9", 326.000, 87.500],
  ["M9", 326.000, 92.833],
  ["M9", 410.000, 82.167],
  ["M9", 410.000, 87.500],
  ["M9", 410.000, 92.833],
  ["M9", 404.000, 82.167],
  ["M9", 404.000, 87.500],
  ["M9", 404.000, 92.833],
  ["M9", 398.000, 82.167],
  ["M9", 398.000, 87.500],
  ["M9", 398.000, 92.833],
  ["M9", 476.000, 82.167],
  ["M9", 476.000, 87.500],
  ["M9", 476.000, 92.833],
  ["M9", 470.000, 82.167],
  ["M9", 470.000, 87.500],
  ["M9", 470.000, 92.833],
  ["M9", 464.000, 82.167],
  ["M9", 464.000, 87.500],
  ["M9", 464.000, 92.833],
  ["M9", 548.000, 82.167],
  ["M9", 548.000, 87.500],
  ["M9", 548.000, 92.833],
  ["M9", 542.000, 82.167],
  ["M9", 542.000, 87.500],
  ["M9", 542.000, 92.833],
  ["M9", 536.000, 82.167],
  ["M9", 536.000, 87.500],
  ["M9", 536.000, 92.833],
  ["M9", 26.000, 117.167],
  ["M9", 26.000, 122.500],
  ["M9", 26.000, 127.833],
  ["M9", 20.000, 117.167],
  ["M9", 20.000, 122.500],
  ["M9", 20.000, 127.833],
  ["M9", 14.000, 117.167],
  ["M9", 14.000, 122.500],
  ["M9", 14.000, 127.833],
  ["M9", 92.000, 117.167],
  ["M9", 92.000, 122.500],
  ["M9", 92.000, 127.833],
  ["M9", 86.000, 117.167],
  ["M9", 86.000, 122.500],
  ["M9", 86.000, 127.833],
  ["M9", 80.000, 117.167],
  ["M9", 80.000, 122.500],
  ["M9", 80.000, 127.833],
  ["M9", 56.000, 152.167],
  ["M9", 56.000, 157.500],
  ["M9", 56.000, 162.833],
  ["M9", 50.000, 152.167],
  ["M9", 50.000, 157.500],
  ["M9", 50.000, 162.833],
  ["M9", 44.000, 152.167],
  ["M9", 44.000, 157.500],
  ["M9", 44.000, 162.833],
  ["M9", 128.000, 152.167],
  ["M9", 128.000, 157.500],
  ["M9", 128.000, 162.833],
  ["M9", 122.000, 152.167],
  ["M9", 122.000, 157.500],
  ["M9", 122.000, 162.833],
  ["M9", 116.000, 152.167],
  ["M9", 116.000, 157.500],
  ["M9", 116.000, 162.833],
  ["M9", 26.000, 187.167],
  ["M9", 26.000, 192.500],
  ["M9", 26.000, 197.833],
  ["M9", 20.000, 187.167],
  ["M9", 20.000, 192.500],
  ["M9", 20.000, 197.833],
  ["M9", 14.000, 187.167],
  ["M9", 14.000, 192.500],
  ["M9", 14.000, 197.833],
  ["M9", 92.000, 187.167],
  ["M9", 92.000, 192.500],
  ["M9", 92.000, 197.833],
  ["M9", 86.000, 187.167],
  ["M9", 86.000, 192.500],
  ["M9", 86.000, 197.833],
  ["M9", 80.000, 187.167],
  ["M9", 80.000, 192.500],
  ["M9", 80.000, 197.833],
  ["M9", 56.000, 222.167],
  ["M9", 56.000, 227.500],
  ["M9", 56.000, 232.833],
  ["M9", 50.000, 222.167],
  ["M9", 50.000, 227.500],
  ["M9", 50.000, 232.833],
  ["M9", 44.000, 222.167],
  ["M9", 44.000, 227.500],
  ["M9", 44.000, 232.833],
  ["M9", 128.000, 222.167],
  ["M9", 128.000, 227.500],
  ["M9", 128.000, 232.833],
  ["M9", 122.000, 222.167],
  ["M9", 122.000, 227.500],
  ["M9", 122.000, 232.833],
  ["M9", 116.000, 222.167],
  ["M9", 116.000, 227.500],
  ["M9", 116.000, 232.833],
  ["M9", 26.000, 257.167],
  ["M9", 26.000, 262.500],
  ["M9", 26.000, 267.833],
  ["M9", 20.000, 257.167],
  ["M9", 20.000, 262.500],
  ["M9", 20.000, 267.833],
  ["M9", 14.000, 257.167],
  ["M9", 14.000, 262.500],
  ["M9", 14.000, 267.833],
  ["M9", 92.000, 257.167],
  ["M9", 92.000, 262.500],
  ["M9", 92.000, 267.833],
  ["M9", 86.000, 257.167],
  ["M9", 86.000, 262.500],
  ["M9", 86.000, 267.833],
  ["M9", 80.000, 257.167],
  ["M9", 80.000, 262.500],
  ["M9", 80.000, 267.833],
  ["M9", 56.000, 292.167],
  ["M9", 56.000, 297.500],
  ["M9", 56.000, 302.833],
  ["M9", 50.000, 292.167],
  ["M9", 50.000, 297.500],
  ["M9", 50.000, 302.833],
  ["M9", 44.000, 292.167],
  ["M9", 44.000, 297.500],
  ["M9", 44.000, 302.833],
  ["M9", 128.000, 292.167],
  ["M9", 128.000, 297.500],
  ["M9", 128.000, 302.833],
  ["M9", 122.000, 292.167],
  ["M9", 122.000, 297.500],
  ["M9", 122.000, 302.833],
  ["M9", 116.000, 292.167],
  ["M9", 116.000, 297.500],
  ["M9", 116.000, 302.833],
  ["M9", 26.000, 327.167],
  ["M9", 26.000, 332.500],
  ["M9", 26.000, 337.833],
  ["M9", 20.000, 327.167],
  ["M9", 20.000, 332.500],
  ["M9", 20.000, 337.833],
  ["M9", 14.000, 327.167],
  ["M9", 14.000, 332.500],
  ["M9", 14.000, 337.833],
  ["M9", 92.000, 327.167],
  ["M9", 92.000, 332.500],
  ["M9", 92.000, 337.833],
  ["M9", 86.000, 327.167],
  ["M9", 86.000, 332.500],
  ["M9", 86.000, 337.833],
  ["M9", 80.000, 327.167],
  ["M9", 80.000, 332.500],
  ["M9", 80.000, 337.833],
  ["M9", 56.000, 362.167],
  ["M9", 56.000, 367.500],
  ["M9", 56.000, 372.833],
  ["M9", 50.000, 362.167],
  ["M9", 50.000, 367.500],
  ["M9", 50.000, 372.833],
  ["M9", 44.000, 362.167],
  ["M9", 44.000, 367.500],
  ["M9", 44.000, 372.833],
  ["M9", 128.000, 362.167],
  ["M9", 128.000, 367.500],
  ["M9", 128.000, 372.833],
  ["M9", 122.000, 362.167],
  ["M9", 122.000, 367.500],
  ["M9", 122.000, 372.833],
  ["M9", 116.000, 362.167],
  ["M9", 116.000, 367.500],
  ["M9", 116.000, 372.833],
  ["M9", 26.000, 397.167],
  ["M9", 26.000, 402.500],
  ["M9", 26.000, 407.833],
  ["M9", 20.000, 397.167],
  ["M9", 20.000, 402.500],
  ["M9", 20.000, 407.833],
  ["M9", 14.000, 397.167],
  ["M9", 14.000, 402.500],
  ["M9", 14.000, 407.833],
  ["M9", 92.000, 397.167],
  ["M9", 92.000, 402.500],
  ["M9", 92.000, 407.833],
  ["M9", 86.000, 397.167],
  ["M9", 86.000, 402.500],
  ["M9", 86.000, 407.833],
  ["M9", 80.000, 397.167],
  ["M9", 80.000, 402.500],
  ["M9", 80.000, 407.833],
  ["M9", 56.000, 432.167],
  ["M9", 56.000, 437.500],
  ["M9", 56.000, 442.833],
  ["M9", 50.000, 432.167],
  ["M9", 50.000, 437.500],
  ["M9", 50.000, 442.833],
  ["M9", 44.000, 432.167],
  ["M9", 44.000, 437.500],
  ["M9", 44.000, 442.833],
  ["M9", 128.000, 432.167],
  ["M9", 128.000, 437.500],
  ["M9", 128.000, 442.833],
  ["M9", 122.000, 432.167],
  ["M9", 122.000, 437.500],
  ["M9", 122.000, 442.833],
  ["M9", 116.000, 432.167],
  ["M9", 116.000, 437.500],
  ["M9", 116.000, 442.833],
  ["M9", 26.000, 467.167],
  ["M9", 26.000, 472.500],
  ["M9", 26.000, 477.833],
  ["M9", 20.000, 467.167],
  ["M9", 20.000, 472.500],
  ["M9", 20.000, 477.833],
  ["M9", 14.000, 467.167],
  ["M9", 14.000, 472.500],
  ["M9", 14.000, 477.833],
  ["M9", 92.000, 467.167],
  ["M9", 92.000, 472.500],
  ["M9", 92.000, 477.833],
  ["M9", 86.000, 467.167],
  ["M9", 86.000, 472.500],
  ["M9", 86.000, 477.833],
  ["M9", 80.000, 467.167],
  ["M9", 80.000, 472.500],
  ["M9", 80.000, 477.833],
  ["M9", 56.000, 502.167],
  ["M9", 56.000, 507.500],
  ["M9", 56.000, 512.833],
  ["M9", 50.000, 502.167],
  ["M9", 50.000, 507.500],
  ["M9", 50.000, 512.833],
  ["M9", 44.000, 502.167],
  ["M9", 44.000, 507.500],
  ["M9", 44.000, 512.833],
  ["M9", 128.000, 502.167],
  ["M9", 128.000, 507.500],
  ["M9", 128.000, 512.833],
  ["M9", 122.000, 502.167],
  ["M9", 122.000, 507.500],
  ["M9", 122.000, 512.833],
  ["M9", 116.000, 502.167],
  ["M9", 116.000, 507.500],
  ["M9", 116.000, 512.833],
  ["M9", 26.000, 537.167],
  ["M9", 26.000, 542.500],
  ["M9", 26.000, 547.833],
  ["M9", 20.000, 537.167],
  ["M9", 20.000, 542.500],
  ["M9", 20.000, 547.833],
  ["M9", 14.000, 537.167],
  ["M9", 14.000, 542.500],
  ["M9", 14.000, 547.833],
  ["M9", 92.000, 537.167],
  ["M9", 92.000, 542.500],
  ["M9", 92.000, 547.833],
  ["M9", 86.000, 537.167],
  ["M9", 86.000, 542.500],
  ["M9", 86.000, 547.833],
  ["M9", 80.000, 537.167],
  ["M9", 80.000, 542.500],
  ["M9", 80.000, 547.833],
  ["M9", 56.000, 572.167],
  ["M9", 56.000, 577.500],
  ["M9", 56.000, 582.833],
  ["M9", 50.000, 572.167],
  ["M9", 50.000, 577.500],
  ["M9", 50.000, 582.833],
  ["M9", 44.000, 572.167],
  ["M9", 44.000, 577.500],
  ["M9", 44.000, 582.833],
  ["M9", 128.000, 572.167],
  ["M9", 128.000, 577.500],
  ["M9", 128.000, 582.833],
  ["M9", 122.000, 572.167],
  ["M9", 122.000, 577.500],
  ["M9", 122.000, 582.833],
  ["M9", 116.000, 572.167],
  ["M9", 116.000, 577.500],
  ["M9", 116.000, 582.833],
  ["M9", 26.000, 607.167],
  ["M9", 26.000, 612.500],
  ["M9", 26.000, 617.833],
  ["M9", 20.000, 607.167],
  ["M9", 20.000, 612.500],
  ["M9", 20.000, 617.833],
  ["M9", 14.000, 607.167],
  ["M9", 14.000, 612.500],
  ["M9", 14.000, 617.833],
  ["M9", 92.000, 607.167],
  ["M9", 92.000, 612.500],
  ["M9", 92.000, 617.833],
  ["M9", 86.000, 607.167],
  ["M9", 86.000, 612.500],
  ["M9", 86.000, 617.833],
  ["M9", 80.000, 607.167],
  ["M9", 80.000, 612.500],
  ["M9", 80.000, 617.833],
  ["M9", 56.000, 642.167],
  ["M9", 56.000, 647.500],
  ["M9", 56.000, 652.833],
  ["M9", 50.000, 642.167],
  ["M9", 50.000, 647.500],
  ["M9", 50.000, 652.833],
  ["M9", 44.000, 642.167],
  ["M9", 44.000, 647.500],
  ["M9", 44.000, 652.833],
  ["M9", 128.000, 642.167],
  ["M9", 128.000, 647.500],
  ["M9", 128.000, 652.833],
  ["M9", 122.000, 642.167],
  ["M9", 122.000, 647.500],
  ["M9", 122.000, 652.833],
  ["M9", 116.000, 642.167],
  ["M9", 116.000, 647.500],
  ["M9", 116.000, 652.833]
]
