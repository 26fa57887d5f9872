Extraction of the top against sign-off
======================================

Sign-off read the routed top of run 10 at -11.7 ps setup at SS on five
paths from the engines into the corner (run 11), while the flow's report of
the same layout gave +17.8 ps. That +17.8 ps is the flow's worst path, the
vector bus from the router to e7. The flow read the five paths themselves
at +49.6 to +63.8 ps, so on them the gap is 51 to 67 ps.

We compared the two extractions on a frozen copy of that layout: the top's
``6_final`` database, DEF and SPEF, the ``6_1_global_route`` database, the
engine's views, and the sign-off run's layout, SPEF and reports. Every run
below is func mode at SS with the kit's SS libraries, the project's
constraints and 4 threads. The scratch scripts were kept outside the
repository.

Cause
-----

The timer is not the cause. Each SPEF was read by both timers, on the
flow's database in the router and on sign-off's database in OpenROAD:

.. list-table:: Slack of u_bist.fail_seen[7] at SS
   :header-rows: 1

   * - SPEF
     - Router's timer
     - OpenROAD's timer
   * - the flow's extraction
     - +49.6 ps
     - +49.9 ps
   * - sign-off's extraction
     - -11.9 ps
     - -11.7 ps

Nor are the vias. The technology LEF gives the cut layers no resistance,
but the kit's setRC.tcl, which set_parasitic_model sources before every
extraction, sets V1 to V8 through ``set_layer_rc -via`` once Liberty has
set the units. The flow's extraction therefore already has 17.2 ohm a cut
on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8, the values
sign-off sets. With every cut at 0 ohm the flow would have read the BIST
path at +64.9 ps instead of +49.6 ps. Sign-off also gives V9 6.3 ohm, but no
signal wire uses it. A step that set the same values once more before
extraction was tried and taken out again, since it changed nothing.

The totals agree. Over the 38 sample nets below the flow has 0.7% less
resistance and 2.5% less capacitance than sign-off, with 24% more of it to
ground and 11% less as coupling.

What differs is where the capacitance sits. OpenROAD's extractor, which
sign-off runs, makes a straight wire one resistor. It splits the wire's
ground capacitance over both ends but puts all of its coupling on one end,
on the wires we looked at always the end away from the driver. The
router's extraction cuts the same wire into pieces of about 48 ohm and
spreads both along it. On net30701 (96 um of M7
from max_length30709 over e4) sign-off has one resistor of 1,204 ohm, with
1.3 fF of ground on each end and 16.3 of the net's 16.6 fF of coupling on
the far one. The router has 31 pieces. The Elmore delay is 23.8 ps against
13.4 ps. Moving half of sign-off's coupling to the near end of each
resistor takes it to 13.9 ps.

Hence the long straight M7 wires of the repeater chains over the engines,
which also couple most to their neighbours in the lanes, lose most:

- On the 16 sample nets with over 80% of their wire on M7, sign-off's wire
  delay is 1.64 times the flow's, and 1.34 to 1.79 times net by net.
- On the 5 such nets on M6 it is 1.09 times. Their M6 is cut into pieces
  of 80 to 300 ohm by vias along it.
- On the 2 nets on M5 it is 1.07 times, and on the 15 mixed nets 1.17
  times.

The clock tree loses too, so sign-off has the launch at g_engine[3] 19 ps
later and the capture at u_bist.fail_seen[7] 15 ps later.

Change
------

Repair, the ECO and the reports time the routed layout through
``extract_for_timing`` in common.tcl. With the change it writes the
layout's DEF and has OpenROAD extract it with flow/checks/extract.tcl,
which the flat timing check already uses and which extracts as sign-off
does, then reads the SPEF. ``final.tcl`` calls it for ``6_final.spef`` too,
from which the engine's timing views are made. On the top this took 70 to
92 s, against 6 s for the router's extraction.

The global-route estimate is as far off as the flow's extraction, so
set_parasitic_model scales the resistance of the layers named in
``estimate_resistance_factors`` (config.tcl), and the top names M7 with a
factor of 1.5. The factor was chosen from 1.5, 1.6 and 1.7 by the mean
error over the critical endpoints (table below).

Results
-------

The flow's own report_timing.tcl on the snapshot with the change gives::

   qrd 6_final, mode func, corner SS
   worst slack max -11.93
   tns max -26.08

Its SPEF is the sign-off SPEF line for line below the header, and
``rc_compare.py`` finds no difference on any sample net.

.. list-table:: Setup slack of the five paths at SS, func
   :header-rows: 1

   * - Endpoint
     - Flow
     - Changed flow
     - Sign-off
     - Global route
     - Global route, M7 x1.5
   * - u_bist.fail_seen[7]
     - +49.6
     - -11.9
     - -11.7
     - +51.2
     - -2.1
   * - u_anchor.u_sequencer.state[2]
     - +54.3
     - -6.9
     - -6.6
     - +45.6
     - +0.5
   * - u_router.occupied
     - +63.8
     - -3.1
     - -2.8
     - +69.0
     - +23.4
   * - u_router.outstanding[2][3]
     - +50.1
     - -1.9
     - -1.3
     - +59.5
     - +11.2
   * - u_router.outstanding[4][2]
     - +52.6
     - -2.3
     - -0.3
     - +70.4
     - +22.9
   * - worst of the mode
     - +17.8
     - -11.9
     - -11.7
     - +8.7
     - -46.8

Slack is in ps. The flow columns use the router's timer and sign-off uses
OpenROAD's. The changed flow reads the outstanding[4][2] path 1.9 ps worse
than sign-off with the very same SPEF, which is the timers' own difference.

Over the 142 endpoints of clk that sign-off reads below +50 ps, each
reading minus sign-off's:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean
     - Std. dev.
     - Range
   * - flow's extraction
     - +54.9 ps
     - 15.5 ps
     - -25.1 to +66.9 ps
   * - changed flow's extraction
     - -1.1 ps
     - 2.4 ps
     - -12.4 to +0.2 ps
   * - global-route estimate
     - +47.9 ps
     - 18.5 ps
     - -17.5 to +72.9 ps
   * - same, M7 x1.5
     - +4.3 ps
     - 16.3 ps
     - -96.7 to +26.6 ps
   * - same, M7 x1.6
     - -4.6 ps
     - 16.5 ps
     - -112.8 to +17.4 ps
   * - same, M7 x1.7
     - -13.5 ps
     - 16.8 ps
     - -129.0 to +8.2 ps
   * - placement estimate
     - +50.2 ps
     - 18.8 ps
     - -38.1 to +147.1 ps
   * - same, M7 x1.5
     - +43.3 ps
     - 18.2 ps
     - -46.4 to +138.3 ps

The extraction now tracks sign-off to the timers' difference. The router's
timer is up to 12.4 ps more pessimistic (u_gather.u_final.det_data[40])
and at most 0.2 ps less. The
factor centres the global-route estimate but leaves its scatter. Its
outliers are the det_data bits of the final gather stage, which the
estimate already read up to 17.5 ps worse than sign-off. With the factor it
reads det_data[279] at -46.8 ps where sign-off has +49.9 ps, so repair will
spend buffers there.

The sample nets are the nets of the five paths that sign-off loads with
9.5 fF or more, and ten long nets on M4 to M7 over the column, the arm and
the strip. Capacitance is the extracted total in fF, route lengths are from
the DEF, and delays are the timer's, in ps, from the driver's output to its
latest sink. The global-route columns are on the 6_1 database, whose routes
differ from the final ones.

===============================  ===============================  ======  ==========  =====  ========  ========  =====  ==========
Net                              Route, um                        C flow  C sign-off  Flow   Changed   Sign-off  GR     GR M7 x1.5
===============================  ===============================  ======  ==========  =====  ========  ========  =====  ==========
net30701                         M7 96                              18.9        19.6   13.1      21.5      21.5   12.7        17.4
net30704                         M7 104                             12.2        12.1    8.6      12.0      12.0   11.5        15.9
net30716                         M7 102, M6 78                      37.7        39.5   40.8      53.8      53.8   39.8        48.5
net26403                         M7 98, M6 12                       26.9        28.7   19.1      31.5      31.5   21.1        27.7
net37509                         M6 55                              10.3         9.9    5.3       5.5       5.5    6.1         6.1
net7892                          M7 99, M4 6                        19.9        20.7   14.5      22.7      22.8   15.2        20.9
net24885                         M7 108                             13.5        13.1    9.6      12.9      12.9   13.4        18.6
net7890                          M7 99                              25.0        26.7   17.7      29.7      29.7   13.5        18.7
net37196                         M7 102                             24.9        26.8   17.0      30.5      30.5   11.5        15.9
net40916                         M6 22, M7 18                        5.6         5.9    5.0       5.2       5.2    8.5         8.9
net26402                         M6 32, M4 16, M7 5                  9.8         9.7    7.0       7.2       7.2    7.3         7.3
net37172                         M4 24                               7.9         7.4    6.8       7.0       7.0    5.2         5.2
net40513                         M7 100, M6 29                      16.9        17.1   13.9      18.8      18.8   18.3        25.2
net27504                         M7 105                             25.9        27.7   17.6      31.2      31.2   13.9        19.3
net27505                         M7 104                             19.6        20.4   13.2      22.1      22.1   12.5        17.3
net32141                         M7 99                              24.9        26.7   16.3      28.8      28.8   12.1        16.7
net40575                         M6 61                              15.8        15.7    8.7       9.8       9.8    7.5         7.5
net17811                         M6 60, M5 5                        15.6        15.4    9.8      10.6      10.6    8.8         8.9
net24765                         M7 95, M6 12, M4 7                 29.9        31.3   31.1      43.5      43.5   27.0        33.1
net26875                         M7 97                              19.5        20.3   13.4      21.8      21.8   13.7        18.9
net17597                         M7 97, M6 12                       20.8        21.4   17.4      25.2      25.2   19.7        25.8
net29020                         M7 99                              19.2        20.0   12.9      21.2      21.2   11.8        15.8
net46022                         M6 52, M4 6                        13.3        13.0    8.0       8.6       8.6    7.2         7.2
net20402                         M7 100, M6 31                      18.6        18.4   14.1      16.9      16.9   18.2        22.5
net28632                         M7 111                             14.8        14.8   10.9      15.8      15.9   12.7        17.6
net28630                         M7 107                             25.6        27.3   17.3      30.7      30.7   11.8        16.4
net18692                         M7 106, M6 6                       26.3        28.1   18.7      32.1      32.1   18.7        25.4
net32679                         M6 23, M7 6                         7.5         7.3    4.4       4.8       4.8    4.5         5.1
net38998                         M4 99, M7 95, M2 30, M5 13         44.8        44.2   87.2      97.6      97.6  143.8       154.2
net21209                         M7 96, M4 85, M2 30, M6 7, M5 7    30.8        28.9   55.4      56.4      56.4   82.3        92.2
net9248                          M5 68                               6.6         6.2    5.4       5.8       5.8    6.9         8.1
net21774                         M5 70, M4 6                         6.1         6.0    5.5       5.8       5.9    5.7         7.9
net6252                          M7 212, M6 115                     56.9        58.4  110.4     127.3     127.3  112.0       146.5
net45630                         M7 111, M6 109                     38.3        39.5   53.6      63.3      63.4   71.6        82.4
net32062                         M7 210, M6 50, M4 7                63.9        67.1  111.7     141.0     141.1   65.5        86.7
net24453                         M2 42, M4 35, M6 16                17.9        16.3   28.9      27.0      27.1   21.6        21.6
net14153                         M6 69, M2 13, M4 7                 18.9        19.1   18.3      19.3      19.3   15.2        15.2
clknet_11_6_0_clock_delay_net_3  M6 134                             19.3        21.1   10.4      11.5      11.5   17.2        17.2
===============================  ===============================  ======  ==========  =====  ========  ========  =====  ==========

Engine views
------------

The engine's SS view made from an OpenROAD extraction of the engine, in
place of the router's, moves the five endpoints at sign-off to -11.8,
-4.5, +2.5, -1.3 and +0.0 ps (from -11.7, -6.6, -2.8, -1.3 and -0.3 ps).
The view built from the router's SPEF first reproduced the snapshot's view
exactly. So the final.tcl line also changes what sign-off of the top reads,
by up to 5 ps here, and the engine's views must be rebuilt with it.

Comparison script
-----------------

``flow/checks/rc_compare.py`` reads two SPEF files and a list of nets, and
prints ground and coupling capacitance, total resistance, the number of
resistors and the Elmore delay to the latest sink of each net, with
coupling taken to ground. The tables above came from::

   python3 flow/checks/rc_compare.py FLOW.spef SIGNOFF.spef nets.txt --labels flow signoff

It exits 2 when it cannot read a file, misses a listed net, meets a line it
cannot parse, finds a net whose capacitances do not add up to its total or
a sink cut off from the driver, and with ``--limit PS`` it exits 1 when a
net's Elmore delay differs by more. It was seen to fail on each of these
inputs:

- a copy of the sign-off SPEF with one resistor of net30701 removed (exit 2)
- a net list with an unknown net (exit 2)
- a line of garbage inside net30701 (exit 2)
- the total of net30701 raised by 10 fF (exit 2)
- the flow's SPEF against sign-off's with ``--limit 1`` (exit 1, 39.6 ps
  on net32062). The changed flow's SPEF passes ``--limit 0.01``.

Not checked
-----------

- No layout was rebuilt with the change. How much repair and the ECO add
  to close the five paths is not known.
- The ECO still repairs on global-route estimates. With the factor these
  read the five paths 7 to 26 ps off sign-off, and a repair on the
  extraction itself was not tried.
- The placement estimate stays 43 ps optimistic on average with the
  factor, which moves it by only 7 ps. No factor for it was tried.
- Only func mode at SS was compared. The sign-off SPEFs of TT and FF are
  the same file as SS.
- The engine's own paths were not compared, and its views were not rebuilt
  with the change beyond the SS view above.
