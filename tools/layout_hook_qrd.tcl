# The router's repair buffers the inputs of hardened blocks, the wires over
# them and the resets against crosstalk, which neither the libraries' limits
# nor sign-off ask for. At the top most of these buffers fell on the station
# nets between the engines. The setting is kept in the database, so the
# later stages keep it.
set_signoff_parts -noise_cures 0

# Hold repair pads ends that already meet the margin, against coupling and
# variation that sign-off does not time. Only the ends that miss the margin
# are repaired.
set hold_repair_options {-hold_missed_only}

# Placement's setup repair took out the only buffer behind some inputs,
# which sign-off's electrical check fails. Every port keeps its own.
set_opt_config -keep_port_buffers 1
