include = "signoff/qrd.limits.toml"
design = "design.json"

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
