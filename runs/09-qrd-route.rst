Routing of qrd
==============

We routed the top from its clock tree (``make qrd-final``) with signals on
M2 to M7, the clock on M4 to M7, and only M7 over the engines, whose view
closes M1 to M6 over their outline. Each step below was judged at global
route or from the router's report before the next full run.

Global route overflow
---------------------

The first global route ended with 98,000 tracks of overflow, 54,500 of them
on M7, and still 19,000 with every layer's tracks counted in full::

   [WARNING GRT-1285] 1640 nets must cross the edge of the area from (102.0, 141.4) to (579.4, 247.4) um,
   but at these settings the router counts 1114 tracks across it, so the route can't finish.

That area is the east end of the channel above e0 and the part of e0 below
it. Repair had put 1,110 repeaters of the buses between the column and the
corner there, straight on their path, because most of these buses start and
end in the east of the column. Each repeater's two wires had to leave a
34 um stretch that has only M7 over the engines.

The placement stage now gives each chain of repeaters in the column
channels a lane of its own. The chains, ordered by their mean x, are spread
evenly across the column, each repeater moves to its chain's lane and stays
there (dont-touch), and where repair left two or three repeaters in a row
at one spot of a channel, all but the last are taken out. Later stages give
lanes to the repeaters that they add. Setup repair after the tree and after
global route keeps the repeaters, since removing them had left 27 nets of
250 um and more. Hold repair at the top waits for the routed layout, since
3,300 hold buffers at global route overflowed the incremental route again.
No tracks are held back at global route. The incremental route of the
repairs may end with up to 50 gcell edges over, which the detailed router
clears, and the stage fails above that.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow, first route
     - Overflow, after repair
   * - repeaters on the straight path, a quarter of the tracks held back
     - 54,539 on M7, 98,071 in all
     - not reached
   * - the same, all tracks
     - 19,428
     - not reached
   * - repeater lanes
     - 2
     - 16, then 424 with hold repair
   * - lanes, repeaters kept, hold after routing
     - 2 to 6
     - 1 to 21

Detailed route
--------------

The first detailed route left 26,280 violations, and 24,600 of them lay
within 1.5 um of an engine's pin edge (shorts and end-of-line spacing on M5
and M6, cut spacing on V6). The engine's view closed each layer over the
bounding box of all its shapes, which the M1 and M2 rails carry 23 nm past
the outline, so the obstruction covered the outer end of every pin. The view
now closes M3 to M6 over the outline only. The next route left 838
violations, 836 of them between the detector pins and the notch::

   [WARNING DRT-9950] 836 violations lie between ports or fixed metal and a notch of the die,
   which counts as an obstruction (first: det_data[0]). No wire mends them.

The detector pins now end 0.1 um short of the notch edge. The next route
closed to two violations after 13 minutes, both at the scan_out[71] pin on
the south edge, 20 nm from e5's outline. The scan and register port pins
now stop 1 um short of e5.

Constraints
-----------

- rst_n and reg_rst_n are bounded by ``set_max_delay -ignore_clock_latency``.
  Their input delays named the register nearest the mean clock arrival as
  reference pin, which brought the tree's latency back into the bound and
  failed the reset synchronizer by 22 ps after the tree. Those two input
  delays now name the clock alone.
- The scan ports were timed at 1 GHz in func and bist, across 600 um from
  e4's chains to the south edge (-134 ps). In these modes scan_en is held at
  0 and the tester samples no scan output, so setup on the scan ports is
  not timed there. Hold stays timed, and shift times the chains at 10 ns.
- In shift, scan_en was timed from clk into the registers of the reg_clk
  chain, which shift on reg_clk, so the clk tree's 555 ps of latency stood
  against reg_clk's 50 ps (-477 ps). scan_en now takes a second input delay
  on reg_clk for those registers, and the paths between the two
  asynchronous clocks through scan_en are cut.

Result
------

The last run routed to no violation in 295 s, with 2 gcell edges over
after the first global route and 1 after the repairs. The router's check of
the final layout found nothing.

.. list-table:: Routed top, one mode and corner a session
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - -85.4 ps
     - +8.1 ps
     - +255.2 ps
     - +1.6 ps
   * - bist
     - -85.4 ps
     - +8.1 ps
     - +208.8 ps
     - +1.6 ps
   * - shift
     - +791.8 ps
     - +8.1 ps
     - +903.3 ps
     - +1.6 ps

Five endpoints miss setup at SS (TNS -195 ps): three data registers of the
final gather stage fed from P12 (-85.4, -57.4 and -16.4 ps), one fed from
P34's valid (-6.7 ps), and BIST fail flag 8 from e4 (-29.5 ps). These are
the long buses from the column's channels to the corner. They came out
between +26 ps and -100 ps over the last runs, with changes that touched
only the shift mode's constraints or the pins, so the top's result at SS
shifts by about 100 ps from run to run.

The sign-off command run with ``--only slack,clocks,placement,routing`` on
this layout passed every item of placement and routing. It read setup
worse than our reports, -132.1 ps on the same path with 26 of 14,626
endpoints missing in func and bist, and hold at +2.2 ps. Its clock check
failed the clock slew at TT on 44 pins, up to 64.9 ps against 60 ps, at the
final stage's registers (``u_gather.u_final.det_data[172]``).

The ECO stage repairs misses of up to 50 ps. With a reach of 100 ps, tried
on this routed layout, it took setup from -85.4 to -112.3 ps and hold from
+1.6 to +7.2 ps, so the reach stays at 50 ps and the layout is left as
routed.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Global route overflow
     - Router violations
     - Setup SS
   * - repeaters on the straight path
     - 98,071
     - not routed
     -
   * - repeater lanes
     - 2
     - 26,280
     -
   * - view closed on the outline only
     - 2
     - 838
     - -265.5 ps
   * - detector pins inset, repeaters kept
     - 2
     - 2
     - +26.5 ps (shift -476.7 ps)
   * - scan pins clear of e5, scan_en on reg_clk
     - 2
     - 0
     - -85.4 ps

Not checked
-----------

- Flat timing with the engines' parasitics, DRC and LVS on the GDS, IR drop
  and power have not run on the top, and neither has the sign-off command.
- Hold at FF has +1.6 ps, under the 5 ps margin that repair aims for,
  because the top's hold repair after routing waits for an ECO that the
  setup misses keep out of reach.
