include = "signoff/qrd_engine.limits.toml"
design = "designs/qrd_engine.json"

[files]
synth = "build/qrd_engine/1_synth.v"
def = "build/qrd_engine/6_final.def"
gds = "build/qrd_engine/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/qrd_engine.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/qrd_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/qrd_engine.sdc"]

# PORTS
# The top drives and loads the engine pins as it does its own.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# The partition keeps 40% of the period at its ports and leaves 60% to the
# top in both directions, in every placement.
[[timing.port]]
name = ["rst_n", "anc_*", "vec_*", "res_*", "bist_*", "scan_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location, and the RTL ties scan_out low"
