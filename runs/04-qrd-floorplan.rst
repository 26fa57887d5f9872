Floorplan of qrd
================

We built the top's L from the placed engine's outline (135.972 x 94.230 um)
with ``make qrd-floorplan qrd-pdn``. The die is a polygon, so the notch lies
outside it. It also carries a hard placement blockage and routing blockages
on M1 to M9, with no grid in it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - bounding box
     - 579.4 x 659.9 um
   * - area of the L
     - 147,129 um2
   * - notch
     - 443.4 x 530.4 um
   * - column channels
     - 11.88 um, 44 rows
   * - gap above the corner, from the notch edge
     - 11.75 um
   * - short arm channels and the gap beside the corner
     - 11.8 to 11.9 um
   * - strip
     - 35.1 um
   * - engines
     - e0, e2, e4 MX and e1, e3 R0 in the west column, e5 to e7 R0 along
       the south

Decisions
---------

The first grid failed its connectivity check on the last row under the
notch::

   [WARNING PSM-9098] Cut off from the main part of net VDD: 18 part(s) with 18 cell and 0 block pins
   [ERROR PSM-0069] Check connectivity failed on VDD.

The rail of that row lay on the notch edge, half outside the core, and was
not drawn. The die now reaches half a row past the core along the strip, so
the rail sits inside the die. A strip of 0.135 um under the notch has no
rows.

The detector pins were first placed with ``place_pin -force_to_die_boundary``,
which moved them to the west edge of the die instead of the notch edge. They
are now drawn at computed track positions, 0.4 um into the die: 206 in the gap
above the corner on M4 and M6, and the other 212 along the strip's north edge
on M5. The notch's routing blockages stand 0.1 um off its inner edges, since
pins that touched them were flagged as too close.

place_macro moved the short arm's engines onto the routing tracks and opened
one channel to 12.01 um. Those channels now aim 0.128 um under 12 um.

The engine's view closes M1 to M6 over its whole outline and keeps only its
supply straps on M7, so the top routes over an engine on M7 alone. The top's
grid joins those straps from its M8 mesh, and M5 straps join the M8 mesh to
the rails in the corner, strip and channels. Both nets pass the connectivity
check.

Not checked
-----------

- Global routing has not run, so the channels' capacity for the buses is not
  measured yet.
- The pin spacing on the notch edges was not checked with the router.
