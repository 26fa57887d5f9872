# TRUNK ROUTES
# The router keeps a net to the layers given here, and lays a net with a
# length bound before the others and gives way with it last. The bound is
# the net's span with a fifth more, so the trunk runs straight.
proc hold_clock_routes {nets layers} {
  foreach net $nets {
    set x1 inf
    set y1 inf
    set x2 -inf
    set y2 -inf
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set span [ord::dbu_to_microns [expr {$x2 - $x1 + $y2 - $y1}]]
    set_net_routing -layers $layers -max_length [expr {1.2 * $span + 10}] [$net getName]
  }
}
