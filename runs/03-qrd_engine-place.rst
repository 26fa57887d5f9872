First placement of qrd_engine
=============================

We took the engine's first synthesized netlist (26,051 cells, ``LANES = 6``)
through floorplan, scan swap, power grid, global placement, scan stitch and
detailed placement with repair (``make qrd_engine-place qrd_engine-timing``).
Timing is at the slow corner with ideal clocks and placement parasitics, 30 ps
of setup uncertainty and the 5% and 10% derates of the constraints.

Floorplan
---------

The height holds the SRAMs (84 um) and a 10 um band above them for the port
logic, which gives 349 rows. The width then puts the synthesized cells
(3,853.2 um2) and the two SRAMs (2,809.0 um2) at 52% of the core:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 135.972 x 94.230 um
   * - bank 0 SRAM
     - southwest corner, MY, pins facing east
   * - bank 1 SRAM
     - southeast corner, R0, pins facing west
   * - halo
     - 2 um without rows, and a 3 um band beside each pin edge that global
       placement keeps clear for the hold buffers of the SRAM inputs
   * - pins
     - 775 on M5 along the north edge, clk at the centre, anchor and BIST
       inputs west, vectors west of the clock, results east
   * - grid
     - M1 and M2 rails, M5 and M6 at 5.4 um, M7 straps at 10.8 um as the
       supply pins

A first try with a partial blockage of 6 um beside the pins failed
check_placement, because the blockage covered the end caps of the rows::

   [WARNING DPL-9532] 638 of them are fixed and lie under a placement blockage

The bands now start 0.2 um clear of the end caps. Global placement treats
the partial blockage as full, so the band stays empty until repair needs it,
and we narrowed it to 3 um so that the read registers stay close to the
pins.

Scan
----

All 5,916 flops were DFFHQN and became SDFH of the same drive and threshold.
No other register was found. The stitch cut them into 8 chains of 739 and 740
flops along a path that snakes through 5 um columns. scan_en reaches the SE
pins through a tree of 332 nets of at most 32 loads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - bist
   * - setup WNS
     - +63.1 ps
     - +63.1 ps
   * - setup TNS
     - 0
     - 0
   * - hold, worst
     - +26.3 ps
     - +26.3 ps

The worst path is the second stage of a lane multiplier, from
``g_lane[4].u_lane.partial[0][0][6]`` to ``g_lane[4].u_lane.product[35]``.
Repair resized 4,904 cells (3,657 of them to another threshold) and added
180 buffers. The placed engine has 28,035 cells and 4,442 um2, 57.0%
utilization, and 3.1% of its cells in SLVT. Legalization moved no cell more
than 4.9 um.

Each stage took under 10 s on 4 threads: floorplan 1 s, swap 0 s, grid 1 s,
global placement 6 s, stitch 1 s, detailed placement 7 s. The target check
passes, and it fails as it must on a copy with bank 1 turned to MX. The
early sign-off run on the placed DEF passed lock, placement, exceptions,
constrained and sdc.

Not checked
-----------

- The SRAM paths rest on its typical-only view and are estimates.
- No clock tree: the hold figure is with ideal clocks.
- The engine's views for the top are written from this placed database, so
  they carry no clock latency yet.
