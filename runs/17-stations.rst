Repeater stations
=================

The top's long buses run from the corner up the column to e4 and along the
strip to e7, and from the merge nodes P34, P12 and P5 to the final stage.
Up to run 16 the flow left them to repair: placement's timing-driven repair,
then repair_design with a 100 um length limit, then timing repair, and the
repeater lanes spread the chains across the column afterwards. Run 17a,
that flow, ends with 62,354 cells in the top, taps included, for 22,326
synthesized ones. We now put one
buffer a bit at fixed stations before repair, count the inserted cells by
class with a script, and aim at 45,000 cells in the placed top, taps
included.

All runs below start from one global placement, that of run 17a, and
differ from placement on. Run 17a is the flow of cabfa27 built with make.
Runs 17b to 17g ran the stage scripts of this branch one by one, outside
make, each in a build folder of its own. Cell counts come from
``make cell-classes`` (flow/checks/cell_classes.py) on each run's DEFs,
slacks from the stage logs, on estimates at placement and global route and
on OpenROAD's extraction at the ECO.

Stations
--------

flow/scripts/stations.tcl runs in the placement stage after the port
buffers and before repair_design. It finds the buses by query:

- the anchor and vector broadcast buses, the nets at e0's ``anc_*`` and
  ``vec_*`` inputs that reach all eight engines (141 and 176 bits);
- each engine's ``anc_valid``, ``vec_valid``, ``anc_ready`` and
  ``vec_ready`` (32 bits);
- the ``out_data`` and ``out_valid`` registers of P34, P12 and P5, whose
  loads beyond 60 um go through the stations (1,250 bits; P12's
  ``out_valid`` has no load that far);
- the ready bits back to P34 and P12, found as nets into the logic in front
  of the node's ``out_valid`` register whose driver stands in the corner (2
  bits; P5's lies within 60 um of the final stage).

The buffers that placement's repair had put on these nets are taken out
first (12,889 in run 17f). Each bit then gets a BUFx8 (LVT) in every column
channel from the gap to ch34 and in the strip above e5, e6 and e7, 5,551 in
all. A bit keeps one lane through its stations: in the column the x of its
engine pin, or of its node register, and in the strip a row of its own
in the north part, above the node fences. The stations are dont-touch, and
the column lanes of place_repeater_lanes leave them alone. Repair's length
limit is 230 um.

Where the plan was changed
--------------------------

- Spacing. A BUFx4 every 212 um (gap, ch12, ch34) was too far for repair,
  which estimates signal wires as the mean of M4 to M7, about 3.4 kohm
  (3.7 kohm with M7's factor of 1.5) and 36 fF for 212 um against the
  plan's 2.7 kohm and 31 fF on M7. On run 17a's placement repair_design
  then put a buffer in nearly every skipped channel: 3,640 stations and
  3,651 repair buffers with the planned channels, 5,551 stations and 1,739
  repair buffers with every channel (placement trials up to repair_design,
  run with scripts outside the project). The totals are equal, so we place
  the stations in every channel, 106 um apart, where each bit keeps its
  lane.
- Cell. With BUFx4 stations, timing repair put about 3,200 buffers, mostly
  inverter pairs, behind them by the global route (run 17c), 938 of them
  behind the 323 stations above e5. With BUFx8 LVT stations 80 buffers
  stand behind stations in run 17e.
- Sizing. Freed for sizing after placement (run 17d), repair made 2,348
  stations BUFx2 and 1,806 BUFx3, removed 9 of them at the tree stage even
  with buffer removal off, and inserted as many timing-repair buffers as
  with dont-touch stations (6,365 against 6,329 in run 17c). The stations
  stay dont-touch.
- Sources. The node registers (SDFHx1) cannot drive 106 um to their first
  station, and repair_design puts a buffer behind most of them (1,147 in
  run 17f). The plan's P67 to P5 link has no station, as planned.

Other causes of cells
---------------------

Two of the router's own repair features, which no limit and no sign-off
check asks for, cost more cells than the buses:

- Its repair buffers the inputs of hardened blocks and the wires over them
  against crosstalk. With the stations in and this on (run 17b), placement's
  repair_design found 9,249 long wires and inserted 9,306 buffers, most of
  them on the station nets. With it off, a placement trial with the same
  stations found 65 long wires and inserted 3,651. The top turns it off from placement on
  (tools/layout_hook_qrd.tcl).
- Its hold repair also pads ends that already meet the margin. In run 17e
  the ECO found 98 ends that missed hold (worst -5.2 ps) and inserted 8,221
  hold buffers, 1,627 of them at the merge nodes' D inputs, where 54 of
  1,664 ends were under +5 ps at FF in func before it. Repairing only the ends
  that miss the margin (run 17f) took 377 buffers and ended at +5.0 ps.

.. list-table:: Attempts
   :header-rows: 1

   * - Run
     - Change
     - Cells placed
     - Cells at global route
     - Setup, hold at global route
     - Overflow
   * - 17a
     - flow of cabfa27, no stations
     - 48,068
     - 57,732
     - -132.0 ps, -0.4 ps
     - 1
   * - 17b
     - stations as planned (BUFx4 in gap, ch12, ch34, above e5 to e7)
     - 47,833
     - tree stage stopped, skew 66.9 ps at FF
     -
     -
   * - 17c
     - crosstalk buffering off, BUFx4 in every column channel
     - 42,353
     - 48,249
     - -53.7 ps, -13.5 ps
     - 1
   * - 17d
     - 17c with the stations sized after placement
     - 42,409
     - 52,067
     - +10.4 ps, -0.1 ps
     - 5
   * - 17e
     - BUFx8 LVT stations, dont-touch
     - 40,741
     - 43,613
     - +32.4 ps, +0.1 ps
     - 5
   * - 17f
     - 17e, hold repair only at ends that miss the margin
     - 40,741
     - 43,344
     - +49.9 ps, -0.0 ps
     - 3
   * - 17g
     - 17f without the column lanes
     - 40,818
     - 43,627
     - -10.4 ps, -4.5 ps
     - 1
   * - 17h
     - 17f, every port keeps its own buffer
     - 40,810
     - 45,027
     - +46.7 ps, +8.4 ps
     - 5

Setup and hold at the global route are the flow's last report of that
stage, worst over the corners in func. Hold is repaired in the ECO.

Repeater lanes
--------------

With the stations in, the lanes move far fewer repeaters: 1,172 in 1,033
chains at placement against 4,502 in run 17a, and 91 against 3,482 at the
tree. Without them (run 17g) the global route ended with 283 more cells,
setup at -10.4 ps on u_bist.busy instead of +49.9 ps, and one gcell edge
over instead of three. We keep the lanes, narrowed to the repeaters that
are not stations.

Result
------

.. list-table:: The top before and after, final layout
   :header-rows: 1

   * - Figure
     - Run 17a
     - Run 17f
   * - cells placed, taps included, spares and fillers aside
     - 62,354
     - 43,723
   * - synthesized cells
     - 21,675
     - 21,789
   * - taps
     - 5,577
     - 5,577
   * - repeater stations
     - 0
     - 5,551
   * - port buffers
     - 952
     - 952
   * - placement's timing-driven repair
     - 12,203
     - 2,881
   * - repair_design (length, slew, load)
     - 8,763
     - 1,660
   * - timing repair buffers and rebuilt gates
     - 4,627
     - 2,983
   * - hold buffers
     - 6,982
     - 1,694
   * - clock tree buffers and delay chain
     - 707
     - 634
   * - ECO buffers
     - 868
     - 2
   * - setup, func and bist at SS, after the ECO
     - +3.1 ps
     - +61.3 ps
   * - hold, every mode at FF, after the ECO
     - +7.2 ps
     - +5.0 ps
   * - pins over slew or capacitance (288 ps aim), after the ECO
     - 4
     - 0
   * - gcell edges over after the global route's repairs
     - 1
     - 3
   * - detailed routing
     - 1,599 s
     - 173 s

Of run 17f's hold buffers 897 stand behind input ports, mostly est_data,
whose minimum input delay of 0 counts from the mean clock arrival at the
registers. Placement's timing-driven repair still leaves 2,881 buffers on
other nets.

Sign-off
--------

The sign-off command ran slack and electrical on run 17f's final layout
(``signoff run -j 4 signoff/qrd.toml --only slack,electrical``). Slack
passed with setup +65.1 ps and hold +4.97 ps, just under the +5 ps margin.
Electrical failed on two inputs, rx_tone[3] and rx_tone[9], that drive
logic with no buffer:

::

  FAIL  electrical   18 of 19 items passed, 1070 s
          fail port_buffers: 2 ports meet logic with no buffer or pad between: rx_tone[3], rx_tone[9]
  PASS  slack        54 of 54 items passed, 1071 s
  figures: period_ns=1 setup_slack_ns=0.065119 hold_slack_ns=0.004965

Their only buffer had been put in by placement's timing-driven repair, and
placement's setup repair took it out (17 inputs stood bare after placement
in run 17f, none in run 17a). Run 17h keeps a buffer at every port. After
its global route one input, scan_in[63], still meets an inverter. Its
cells at the global route rose by 1,683 over run 17f, of which 1,196 are
hold buffers: its tree came out with the top's registers at 635 ps mean
latency at SS against 504 ps, and the inputs' hold grew with it.

Open and unchecked
------------------

- The tree stage's skew check (60 ps) stopped runs 17b and 17e at the fast
  corner, at 66.9 ps and 67.5 ps. Runs 17e and 17f built the tree with the
  bound at 70 ps, outside the committed flow. The trees of runs 17g and
  17h read 44.7 ps and 26.4 ps, and run 17h has the committed settings.
  The check passes or fails with small changes of the placement. The
  planned clock trunk replaces that tree.
- Runs 17b to 17h were not made by make, and the committed flow has not
  been run end to end by make. The sign-off command ran only slack and
  electrical, on run 17f, and not on run 17h, whose port buffers were
  checked only in its DEF.
- Run 17h, with every committed setting, ends with 45,093 cells, 93 over
  the goal, with setup +28.4 ps, hold +5.1 ps and no pin over slew or
  capacitance after the ECO (flow's extraction). Its scan_in[63] still
  drives an inverter in the final DEF, which sign-off's port check may
  fail. The table above is run 17f's.
- The spare cells were not in any of these runs, and the table counts
  none.
