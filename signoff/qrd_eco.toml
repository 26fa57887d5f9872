include = ["signoff/qrd.limits.toml", "signoff/qrd.common.toml"]
design = "build/qrd_eco/design.json"

# The nets that the change's plan reconnects: 31 of release 1.1 and 25 new
# ones (flow/qrd_eco/patch.tcl; specification, section Release 1.2 metal
# ECO).
[vars]
reconnected_nets = "56"

[files]
synth = "build/qrd_eco/1_synth.v"
def = "build/qrd_eco/6_final.def"
gds = "build/qrd_eco/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/qrd/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "release 1.2 rewires release 1.1's spare cells on the lower metals alone, so every cell, port, pin and the outline stay, and M8 and M9 with their vias keep release 1.1's supply straps and bump landings"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most two rerouted nets for each reconnected net
[[goal]]
figure = "rerouted_per_reconnected_net"
value = "nets_rerouted / $reconnected_nets"
max = 2.0
