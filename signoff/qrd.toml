include = "signoff/qrd.limits.toml"
design = "design.json"

# The engine's sign-off report that levels reads. make signoff points it
# at the engine run of the same make.
[vars]
engine_report = "build/signoff/qrd_engine/report.json"

[files]
synth = "build/qrd/1_synth.v"
def = "build/qrd/6_final.def"
gds = "build/qrd/6_final.gds"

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
# The supply bumps on M9, generated from the top's grid by flow/scripts/bumps.tcl
# (make qrd-bumps), three source points a bump on each strap under its pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 26.800, 19.667],
  ["M9", 26.800, 25.000],
  ["M9", 26.800, 30.333],
  ["M9", 70.000, 19.667],
  ["M9", 70.000, 25.000],
  ["M9", 70.000, 30.333],
  ["M9", 134.800, 19.667],
  ["M9", 134.800, 25.000],
  ["M9", 134.800, 30.333],
  ["M9", 178.000, 19.667],
  ["M9", 178.000, 25.000],
  ["M9", 178.000, 30.333],
  ["M9", 221.200, 19.667],
  ["M9", 221.200, 25.000],
  ["M9", 221.200, 30.333],
  ["M9", 264.400, 19.667],
  ["M9", 264.400, 25.000],
  ["M9", 264.400, 30.333],
  ["M9", 329.200, 19.667],
  ["M9", 329.200, 25.000],
  ["M9", 329.200, 30.333],
  ["M9", 372.400, 19.667],
  ["M9", 372.400, 25.000],
  ["M9", 372.400, 30.333],
  ["M9", 415.600, 19.667],
  ["M9", 415.600, 25.000],
  ["M9", 415.600, 30.333],
  ["M9", 480.400, 19.667],
  ["M9", 480.400, 25.000],
  ["M9", 480.400, 30.333],
  ["M9", 523.600, 19.667],
  ["M9", 523.600, 25.000],
  ["M9", 523.600, 30.333],
  ["M9", 566.800, 19.667],
  ["M9", 566.800, 25.000],
  ["M9", 566.800, 30.333],
  ["M9", 26.800, 69.667],
  ["M9", 26.800, 75.000],
  ["M9", 26.800, 80.333],
  ["M9", 70.000, 69.667],
  ["M9", 70.000, 75.000],
  ["M9", 70.000, 80.333],
  ["M9", 134.800, 69.667],
  ["M9", 134.800, 75.000],
  ["M9", 134.800, 80.333],
  ["M9", 178.000, 69.667],
  ["M9", 178.000, 75.000],
  ["M9", 178.000, 80.333],
  ["M9", 221.200, 69.667],
  ["M9", 221.200, 75.000],
  ["M9", 221.200, 80.333],
  ["M9", 264.400, 69.667],
  ["M9", 264.400, 75.000],
  ["M9", 264.400, 80.333],
  ["M9", 329.200, 69.667],
  ["M9", 329.200, 75.000],
  ["M9", 329.200, 80.333],
  ["M9", 372.400, 69.667],
  ["M9", 372.400, 75.000],
  ["M9", 372.400, 80.333],
  ["M9", 415.600, 69.667],
  ["M9", 415.600, 75.000],
  ["M9", 415.600, 80.333],
  ["M9", 480.400, 69.667],
  ["M9", 480.400, 75.000],
  ["M9", 480.400, 80.333],
  ["M9", 523.600, 69.667],
  ["M9", 523.600, 75.000],
  ["M9", 523.600, 80.333],
  ["M9", 566.800, 69.667],
  ["M9", 566.800, 75.000],
  ["M9", 566.800, 80.333],
  ["M9", 26.800, 119.667],
  ["M9", 26.800, 125.000],
  ["M9", 26.800, 130.333],
  ["M9", 70.000, 119.667],
  ["M9", 70.000, 125.000],
  ["M9", 70.000, 130.333],
  ["M9", 26.800, 169.667],
  ["M9", 26.800, 175.000],
  ["M9", 26.800, 180.333],
  ["M9", 70.000, 169.667],
  ["M9", 70.000, 175.000],
  ["M9", 70.000, 180.333],
  ["M9", 113.200, 169.667],
  ["M9", 113.200, 175.000],
  ["M9", 113.200, 180.333],
  ["M9", 26.800, 219.667],
  ["M9", 26.800, 225.000],
  ["M9", 26.800, 230.333],
  ["M9", 70.000, 219.667],
  ["M9", 70.000, 225.000],
  ["M9", 70.000, 230.333],
  ["M9", 113.200, 219.667],
  ["M9", 113.200, 225.000],
  ["M9", 113.200, 230.333],
  ["M9", 26.800, 269.667],
  ["M9", 26.800, 275.000],
  ["M9", 26.800, 280.333],
  ["M9", 70.000, 269.667],
  ["M9", 70.000, 275.000],
  ["M9", 70.000, 280.333],
  ["M9", 113.200, 269.667],
  ["M9", 113.200, 275.000],
  ["M9", 113.200, 280.333],
  ["M9", 26.800, 319.667],
  ["M9", 26.800, 325.000],
  ["M9", 26.800, 330.333],
  ["M9", 70.000, 319.667],
  ["M9", 70.000, 325.000],
  ["M9", 70.000, 330.333],
  ["M9", 113.200, 319.667],
  ["M9", 113.200, 325.000],
  ["M9", 113.200, 330.333],
  ["M9", 26.800, 369.667],
  ["M9", 26.800, 375.000],
  ["M9", 26.800, 380.333],
  ["M9", 70.000, 369.667],
  ["M9", 70.000, 375.000],
  ["M9", 70.000, 380.333],
  ["M9", 113.200, 369.667],
  ["M9", 113.200, 375.000],
  ["M9", 113.200, 380.333],
  ["M9", 26.800, 419.667],
  ["M9", 26.800, 425.000],
  ["M9", 26.800, 430.333],
  ["M9", 70.000, 419.667],
  ["M9", 70.000, 425.000],
  ["M9", 70.000, 430.333],
  ["M9", 113.200, 419.667],
  ["M9", 113.200, 425.000],
  ["M9", 113.200, 430.333],
  ["M9", 26.800, 469.667],
  ["M9", 26.800, 475.000],
  ["M9", 26.800, 480.333],
  ["M9", 70.000, 469.667],
  ["M9", 70.000, 475.000],
  ["M9", 70.000, 480.333],
  ["M9", 113.200, 469.667],
  ["M9", 113.200, 475.000],
  ["M9", 113.200, 480.333],
  ["M9", 26.800, 519.667],
  ["M9", 26.800, 525.000],
  ["M9", 26.800, 530.333],
  ["M9", 70.000, 519.667],
  ["M9", 70.000, 525.000],
  ["M9", 70.000, 530.333],
  ["M9", 113.200, 519.667],
  ["M9", 113.200, 525.000],
  ["M9", 113.200, 530.333],
  ["M9", 26.800, 569.667],
  ["M9", 26.800, 575.000],
  ["M9", 26.800, 580.333],
  ["M9", 70.000, 569.667],
  ["M9", 70.000, 575.000],
  ["M9", 70.000, 580.333],
  ["M9", 113.200, 569.667],
  ["M9", 113.200, 575.000],
  ["M9", 113.200, 580.333],
  ["M9", 26.800, 619.667],
  ["M9", 26.800, 625.000],
  ["M9", 26.800, 630.333],
  ["M9", 70.000, 619.667],
  ["M9", 70.000, 625.000],
  ["M9", 70.000, 630.333],
  ["M9", 113.200, 619.667],
  ["M9", 113.200, 625.000],
  ["M9", 113.200, 630.333]
]
sources.VSS = [
  ["M9", 45.200, 44.667],
  ["M9", 45.200, 50.000],
  ["M9", 45.200, 55.333],
  ["M9", 110.000, 44.667],
  ["M9", 110.000, 50.000],
  ["M9", 110.000, 55.333],
  ["M9", 153.200, 44.667],
  ["M9", 153.200, 50.000],
  ["M9", 153.200, 55.333],
  ["M9", 196.400, 44.667],
  ["M9", 196.400, 50.000],
  ["M9", 196.400, 55.333],
  ["M9", 239.600, 44.667],
  ["M9", 239.600, 50.000],
  ["M9", 239.600, 55.333],
  ["M9", 304.400, 44.667],
  ["M9", 304.400, 50.000],
  ["M9", 304.400, 55.333],
  ["M9", 347.600, 44.667],
  ["M9", 347.600, 50.000],
  ["M9", 347.600, 55.333],
  ["M9", 390.800, 44.667],
  ["M9", 390.800, 50.000],
  ["M9", 390.800, 55.333],
  ["M9", 455.600, 44.667],
  ["M9", 455.600, 50.000],
  ["M9", 455.600, 55.333],
  ["M9", 498.800, 44.667],
  ["M9", 498.800, 50.000],
  ["M9", 498.800, 55.333],
  ["M9", 542.000, 44.667],
  ["M9", 542.000, 50.000],
  ["M9", 542.000, 55.333],
  ["M9", 45.200, 94.667],
  ["M9", 45.200, 100.000],
  ["M9", 45.200, 105.333],
  ["M9", 110.000, 94.667],
  ["M9", 110.000, 100.000],
  ["M9", 110.000, 105.333],
  ["M9", 153.200, 94.667],
  ["M9", 153.200, 100.000],
  ["M9", 153.200, 105.333],
  ["M9", 196.400, 94.667],
  ["M9", 196.400, 100.000],
  ["M9", 196.400, 105.333],
  ["M9", 239.600, 94.667],
  ["M9", 239.600, 100.000],
  ["M9", 239.600, 105.333],
  ["M9", 304.400, 94.667],
  ["M9", 304.400, 100.000],
  ["M9", 304.400, 105.333],
  ["M9", 347.600, 94.667],
  ["M9", 347.600, 100.000],
  ["M9", 347.600, 105.333],
  ["M9", 390.800, 94.667],
  ["M9", 390.800, 100.000],
  ["M9", 390.800, 105.333],
  ["M9", 455.600, 94.667],
  ["M9", 455.600, 100.000],
  ["M9", 455.600, 105.333],
  ["M9", 498.800, 94.667],
  ["M9", 498.800, 100.000],
  ["M9", 498.800, 105.333],
  ["M9", 542.000, 94.667],
  ["M9", 542.000, 100.000],
  ["M9", 542.000, 105.333],
  ["M9", 45.200, 144.667],
  ["M9", 45.200, 150.000],
  ["M9", 45.200, 155.333],
  ["M9", 110.000, 144.667],
  ["M9", 110.000, 150.000],
  ["M9", 110.000, 155.333],
  ["M9", 45.200, 194.667],
  ["M9", 45.200, 200.000],
  ["M9", 45.200, 205.333],
  ["M9", 110.000, 194.667],
  ["M9", 110.000, 200.000],
  ["M9", 110.000, 205.333],
  ["M9", 45.200, 244.667],
  ["M9", 45.200, 250.000],
  ["M9", 45.200, 255.333],
  ["M9", 110.000, 244.667],
  ["M9", 110.000, 250.000],
  ["M9", 110.000, 255.333],
  ["M9", 45.200, 294.667],
  ["M9", 45.200, 300.000],
  ["M9", 45.200, 305.333],
  ["M9", 110.000, 294.667],
  ["M9", 110.000, 300.000],
  ["M9", 110.000, 305.333],
  ["M9", 45.200, 344.667],
  ["M9", 45.200, 350.000],
  ["M9", 45.200, 355.333],
  ["M9", 110.000, 344.667],
  ["M9", 110.000, 350.000],
  ["M9", 110.000, 355.333],
  ["M9", 45.200, 394.667],
  ["M9", 45.200, 400.000],
  ["M9", 45.200, 405.333],
  ["M9", 110.000, 394.667],
  ["M9", 110.000, 400.000],
  ["M9", 110.000, 405.333],
  ["M9", 45.200, 444.667],
  ["M9", 45.200, 450.000],
  ["M9", 45.200, 455.333],
  ["M9", 110.000, 444.667],
  ["M9", 110.000, 450.000],
  ["M9", 110.000, 455.333],
  ["M9", 45.200, 494.667],
  ["M9", 45.200, 500.000],
  ["M9", 45.200, 505.333],
  ["M9", 110.000, 494.667],
  ["M9", 110.000, 500.000],
  ["M9", 110.000, 505.333],
  ["M9", 45.200, 544.667],
  ["M9", 45.200, 550.000],
  ["M9", 45.200, 555.333],
  ["M9", 110.000, 544.667],
  ["M9", 110.000, 550.000],
  ["M9", 110.000, 555.333],
  ["M9", 45.200, 594.667],
  ["M9", 45.200, 600.000],
  ["M9", 45.200, 605.333],
  ["M9", 110.000, 594.667],
  ["M9", 110.000, 600.000],
  ["M9", 110.000, 605.333],
  ["M9", 45.200, 644.667],
  ["M9", 45.200, 650.000],
  ["M9", 45.200, 655.333],
  ["M9", 110.000, 644.667],
  ["M9", 110.000, 650.000],
  ["M9", 110.000, 655.333]
]
