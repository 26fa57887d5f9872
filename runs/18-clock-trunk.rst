Planned top clock
=================

Release 1.0 let the tree builder reach the engines' clock pins along with
the top's registers. The routed top had the engines' register arrivals
spread over 67.5 ps at SS, e5 49 ps ahead of the registers' mean, because
the router laid part of e5's branch on M6 where the global route had it
on M4. Here the engines are reached by the trunk of the specification
(section Clock structure), and the tree builder makes the register tree
alone. Three layouts were routed to the ECO; each figure below is from
the flow's clock report of the layout named (``make qrd-clock-report``,
OpenROAD's extraction, as sign-off extracts), at commit e3d322b unless
the attempt says otherwise. None of them has the repeater stations or the
spares yet.

Attempts
--------

A. Trunk on the kit's wide wire. The rule of 0.160 um at 0.072 um spacing
on M6 and M7 found no room on M7 over the column in global routing. The
router led the trunk round on M4 and M5, 101 fF of wire on the 212 um
from the gap to ch12, and the stations' arrivals came out 140 to 168 ps
late at the column's far engines. The same nets without the wide rule
kept to M6 and M7 at 27 to 28 fF. The run was stopped at global route.
The trunk now keeps the plain width at twice the spacing, which misses
the wider width that the plan first asked for.

B. A station in every channel (five up the column, five along the strip),
balanced again on the global route. The global route's estimate read e7
106 ps late, the balance lengthened the root chain by four buffers, and
the router then laid the strip's trunk straight: e7 ended 88 ps early and
e6 51 ps early at SS. Five stations were no faster than three in the
column and slower in the strip.

C. Three stations a side, as planned, balanced on the mean of the SS and
FF offsets at the clock tree stage, only reported at global route, and
trimmed on the extraction in the ECO. The trim found no engine that a
whole delay buffer would bring nearer, since the far column engines are
early at SS and late at FF by about the same amount.

.. list-table:: Engines' register arrival from the registers' mean, final layout
   :header-rows: 1

   * - Engine
     - Release 1.0, SS
     - Release 1.0, FF
     - Attempt C, SS
     - Attempt C, FF
   * - e0
     - +3.5
     - +8.0
     - -3.7
     - -11.4
   * - e1
     - +2.4
     - +15.4
     - +4.8
     - +14.6
   * - e2
     - +0.8
     - +14.5
     - +6.6
     - +16.4
   * - e3
     - +4.2
     - +17.4
     - -19.9
     - +14.2
   * - e4
     - +4.3
     - +17.5
     - -19.8
     - +14.3
   * - e5
     - -49.0
     - -12.6
     - +1.5
     - -0.2
   * - e6
     - +10.5
     - +34.8
     - -10.5
     - +1.6
   * - e7
     - +18.5
     - +38.4
     - -14.0
     - +11.5
   * - spread
     - 67.5
     - 51.0
     - 26.5
     - 27.8

.. list-table:: Register tree and timing, final layout
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Attempt B
     - Attempt C
   * - register skew, SS
     - 30.5 ps
     - 47.5 ps
     - 46.8 ps
   * - register skew, FF
     - 32.6 ps
     - 38.1 ps
     - 39.3 ps
   * - register mean latency from clk, SS
     - 526.5 ps
     - 599.5 ps
     - 498.9 ps
   * - register mean latency from clk, FF
     - 310.9 ps
     - 355.4 ps
     - 296.3 ps
   * - setup after the ECO, flow's extraction
     - +11.7 ps
     - +25.8 ps
     - +8.0 ps
   * - hold after the ECO, FF
     - +6.1 ps
     - +7.0 ps
     - +7.3 ps

The release 1.0 column comes from the flow of d1832f0 rebuilt in a clean
folder, which repeated run 16's clock figures to the last digit.

With the stations and the spares
--------------------------------

The same trunk was then built with the bus stations of run 17 and the
spare clusters (commit 12499b9), and twice more with one change each.
Figures are from the ECO's log and the clock report of each final layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Engines from the mean, SS
     - Engines from the mean, FF
     - Register skew, SS and FF
     - Setup, hold after the ECO
   * - D: attempt C with stations and spares
     - -6.0 to +11.5 ps
     - -7.0 to +26.6 ps
     - 64.0 ps, 43.8 ps
     - +53.0 ps, +5.2 ps
   * - E: D with a station in every column channel
     - -15.8 to +17.5 ps
     - -12.2 to +27.0 ps
     - 63.1 ps, 42.2 ps
     - +46.9 ps, +5.1 ps
   * - F: D without the buffers every 60 um
     - not reached
     - not reached
     - 30.6 ps, 46.7 ps on the placement estimate
     - not reached

In D and E, e3 and e4 are the latest engines and carry no delay buffer at
their pins, so the trim in the ECO could only add delay, and the root
chain, which would delay every register, is not changed on the routed
layout. E moved them later still. F's detailed routing had 1,527
violations left after 18 minutes, where D's had finished in 4, and was
stopped. The flow keeps D, which the release run rebuilds.

Register skew
-------------

The tree builder balances the register tree at SS. Its long branches to
the merge nodes in ch12, ch34 and the strip carry more wire than the
branches in the corner, so at FF the far registers came out 35 ps late
(skew 65 ps at FF on the placement estimate). Buffers every 60 um on the
tree's long branches (``clock_buffer_distance``) make those branches more
a matter of cells and brought FF down to 39 ps on the routed layout, but
the skew at SS rose from about 30 ps to 47 ps. Neither setting holds both
corners within 40 ps.

Not done
--------

- The wider width of the trunk's rule (attempt A).
- The 15 ps window at both corners. In D, e3 and e4 are +26.6 ps at FF
  and e7 +18.0 ps at FF. The far column engines reach their pins over
  about 450 um of trunk wire, whose delay does not scale with the cells
  from SS to FF. A finer step than a BUFx4 at the pin, and a longer root
  chain on the routed layout, were not tried.
- Register skew at SS (64.0 ps in D against 40 ps). With the stations in,
  the tree's buffers every 60 um cost more skew at SS than before them.
- The routed trunk was not compared net by net with its global route.

Wider trunk rule, two more attempts
-----------------------------------

After release 1.1 (run 19g) the kit's wide wire was tried twice more on
the release's flow, each run to global route in a scratch clone from the
release's placed layout, with the change below left uncommitted. Figures
are the estimate at global route of the trunk nets' wire capacitance and
of the clock arrival at the engines' pins.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Column trunk, gap to ch12 and ch12 to ch34
     - Arm trunk, first two stations
     - Global route overflow
   * - 19g
     - none (plain width, twice the spacing)
     - 57.9 fF, 26.7 fF
     - 23.0 fF, 27.1 fF
     - 7 edges
   * - H
     - 0.160 um at 0.072 um on M6 and M7, column stations 40 um east of
       the engines' clock pins, between the engines' M7 straps, where the
       buses to the pins are fewer
     - 73.9 fF, 77.0 fF
     - 37.3 fF, 38.5 fF
     - 27 edges
   * - I
     - 0.160 um at 0.072 um on M6 only, where the strip carries the arm
       trunk, and the plain rule on M7 over the column
     - 60.1 fF, 27.0 fF
     - 37.0 fF, 39.4 fF
     - 24 edges

In H the wide wire again left M7 over the column and ran round, and the
engines' pins in the column came 28 to 46 ps later at SS. In I the wide M6
wire held the strip, but it added half again to the arm's capacitance and
to the root's (41.7 to 68.0 fF), so e7 came only 11 ps earlier and e5 17
ps later, and the overflow tripled. Neither was taken further. With A,
three attempts at the wider width have failed, and the trunk keeps the
plain width at twice the spacing.
