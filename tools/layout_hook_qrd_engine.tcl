# Placement's setup repair, aiming at the +20 ps margin, took out the buffer
# behind bist_en, which sign-off's electrical check fails. Every port keeps
# its own.
set_opt_config -keep_port_buffers 1
