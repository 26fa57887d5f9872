Release 1.1 sign-off
====================

Release 1.1 rebuilds both levels from the frozen RTL of 12aabe4 with the
planned top clock (run 18), the repeater stations (run 17), the spare
cells and the implementation margins of the specification (section
Timing rules). Each release run is ``make signoff SIGNOFF_RUN="signoff run
-j 10 --record"`` in a fresh clone of main with build/ empty. Three were
made. The first two stopped on faults that the layouts before them had
not shown, and each was fixed in the flow before the next.

Runs
----

19a, commit 11da1b1. The engine failed electrical on one item: no buffer
stood between the port bist_en and its logic. Placement's setup repair,
now aiming at +20 ps, had taken out the port buffer. The engine's ports
now keep their buffers as the top's do (e79b4f6). Every other check of the
engine passed. The top's layout is layout D of run 18, whose sign-off run
had passed slack (54 of 54) and electrical (19 of 19) among others when it
was stopped, since its levels check could only fail.

19b, commit e79b4f6. The engine ended in SIGNOFF PASS with 27 passed. The
top's ECO stopped when insert_buffer refused a load of a net over the slew
aim, a hold buffer that repair had kept dont-touch (RSZ-3006). The ECO now
frees such loads around the insertion and reports a net that still takes
no buffer (1e3bc59). The fixed ECO, run on 19b's routed top, ended at
setup +45.6 ps, hold +4.9 ps and two pins over the 288 ps aim on the
flow's extraction.

19c, commit 1e3bc59. The engine ended in SIGNOFF PASS with 27 passed
(setup +39.5 ps at SS, hold +9.0 ps at FF, IR drop 0.28%, 29,788 placed
cells). The top's layout is byte for byte the one that 19b's routed top
gave with the fixed ECO. Its sign-off passed slack (54 of 54), clocks,
constrained, sdc, exceptions, corners, parasitics, power, ir and routing,
and failed electrical on two pins over the 320 ps slew limit at SS:

::

   hold33275/A          0.320000    0.328733   -0.008733 (VIOLATED)
   rebuffer27063/A      0.320000    0.323526   -0.003526 (VIOLATED)

The drc, levels and record checks and the project's checks had not ended
when this record was written, and the session ended before the run did.

Both pins lie on nets whose ECO buffer had no wire yet when the ECO read
them again, so its second pass saw them met. The ECO now takes a second
round on the routed and extracted layout (0a7a09c). Run on 19c's routed
top, that round took the flow's count of pins over the 288 ps aim from 2
to 1, and sign-off's electrical check (``--only electrical``) then read
only rebuffer27063/A, at 323.5 ps, on a net of the scan enable's tree in
the corner. Release 1.1 is therefore not signed off. No release run was
made with the second round.

Figures of the release layout
-----------------------------

From the flow's reports of 19c's final layout (identical to 19b's with
the fixed ECO):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Run 19c
   * - top setup after the ECO, flow's extraction
     - +11.7 ps
     - +45.6 ps
   * - top hold after the ECO, FF
     - +6.1 ps
     - +4.9 ps
   * - top cells placed, taps included, spares aside
     - 55,449
     - 45,530
   * - hold buffers in the top
     - 6,217
     - 3,264
   * - engines from the registers' mean, SS
     - -49.0 to +18.5 ps
     - -17.2 (e3, e4) to +6.5 ps (e0)
   * - engines from the registers' mean, FF
     - -12.6 to +38.4 ps
     - -3.9 (e0) to +22.6 ps (e7)
   * - top register skew, SS and FF
     - 30.5 ps, 32.6 ps
     - 53.7 ps, 57.2 ps
   * - insertion delay at clk (registers' mean), SS and FF
     - 526.5 ps, 310.9 ps
     - 488.3 ps, 288.8 ps

The top's hold of +4.9 ps on the flow's extraction is under the +5 ps
margin. The top's power check passed in 19c, but its figure for the
sustained workload was not read, since the run's report was not written
before the session ended, so the power before and after the plan is not
recorded. The top's flat timing and the project's targets on 19c were not
seen to end.

Runs 19d to 19g
---------------

Four more release runs followed, each from a fresh clone with build/
empty and each after one fix.

19d, commit 7502f01. The pin left after 19c's second ECO round,
rebuffer27063/A, is the far load of a BUFx12f in the gap below e0 whose
nine other loads lie within 60 um of it. The far load sits 100 um away in
the channel above e0, so half-way lies inside e0 and the station search
of the ECO found no channel between the ends. The ECO now hands such far
loads to a station at the corner of the L in the driver's own channel,
so that the station drives the wire over the engine alone. The flow read
292.7 ps there and sign-off 323.5 ps, which is the largest gap between the
two that we have seen. Both levels ended in SIGNOFF PASS (engine 27
checks, top 28), with the top's worst slew at SS 278.3 ps, setup +45.8 ps
and hold +5.3 ps at FF. The reset check, flat timing and the 13 targets
passed. The scan shift run failed:

::

   scan chain 65 (engine 7 chain 1): unknown after capture in 1 registers,
   the one nearest scan_out at position 65
   scan shift FAIL: 1 of 72 chains wrong

19e, commit 91ba9ec. Hold repair at the top may use the kit's delay cells
(specification, section Repeater stations). The top's hold buffers fell
from 3,264 to 1,967 and its placed cells from 45,532 to 44,065, under the
goal of 45,000. Both levels ended in SIGNOFF PASS again (setup +59.2 ps at
SS, hold +5.1 ps at FF, worst slew 280.8 ps), and scan shift failed on the
same register. Flat timing passed with hold +1.8 ps at FF at the top's
register u_anchor.u_intake.expected_rb[5], under the +5 ps margin.

The register at position 65 is u_store.u_bank1.u_collar.fail. In scan
capture, a collar whose check flop holds 1 after the shift compares the
SRAM's raw read data, which is unknown in simulation, and the fail flag
captures it. The requirements ask that SRAM read data be bypassed in
scan, and the collar's compare was the one path left out. The collar now
compares the bank's data after the bypass (6fcc194, review row R1), which
is the bank's write data in scan mode and the SRAM's data otherwise.

19f, commit 6fcc194. The engine ended in SIGNOFF PASS (27 checks, setup
+48.6 ps, hold +8.8 ps). The top failed one check:

::

   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 63.099 ps (at most 60),
         u_anchor.u_dispatch.first_engine[1]$_DFFE_PP_/CLK; 22 of 5957 pins over

All 22 pins hang on one leaf buffer, a BUFx8 that the tree builder left
65 um from its registers in the gap below e0. The flow does not load the
TT libraries, and the tree stage checks skew but not clock slew. On the
same layout the top's scan shift passed with the fixed collar. The ECO now
replaces the leaf buffer of every register clock pin over 63 ps at SS by a
BUFx16f (a1751a9). TT read 0.86 of SS at these pins, so 63 ps at SS stands
for about 54 ps at TT, 90% of the limit. On 19f's routed top it replaced
five leaf buffers, and the flow's count of leaves over the aim went from
5 to 0 with setup and hold unchanged (+38.6 ps, +5.1 ps).

The engine change moved the top's layout as well. In 19f the router laid
95 um of the column trunk between the stations in ch12 and ch34 at the
default width and spacing (TAPER in the DEF), and that net's capacitance
rose from 26.4 fF in 19e to 35.2 fF. e3 and e4 then came 37 ps later at SS
than in 19e, and the register skew rose to 83.0 ps at SS.

19g, commit a1751a9, the release run. Both levels ended in SIGNOFF PASS,
the engine with 27 checks and the top with 28, and the project's checks
passed: scan shift through all 72 chains with no register unknown after
capture, the four-state reset check, flat timing and all 13 targets. The
whole ``make signoff`` took 76 minutes. runs/signoff.csv was
recorded from it. The top's clock check read:

::

   PASS  clocks       24 of 24 items passed
         slew/func/TT 55.421 ps (at most 60),
         u_anchor.u_dispatch.first_engine[1]$_DFFE_PP_/CLK; 0 of 5957 pins over
         port_skew/func/SS/clk 0.014588 ns (at most 0.05); 0 of 1126 port registers over

Figures of the release
----------------------

From the sign-off reports of 19g, the flow's clock report of its final
layout (``make qrd-clock-report``) and ``make cell-classes``, against
release 1.0 (run 16):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Release 1.1 (19g)
   * - engine setup at SS, hold at FF
     - +39.5 ps, +8.2 ps
     - +48.6 ps, +8.8 ps
   * - top setup at SS, hold at FF
     - +10.6 ps, +6.1 ps
     - +40.0 ps, +5.2 ps
   * - flat timing setup at SS, hold at FF
     - +15.3 ps, +6.1 ps
     - +40.0 ps, +5.2 ps
   * - top worst slew at SS
     - 317.5 ps
     - 281.5 ps
   * - top worst clock pin slew at TT
     - not recorded
     - 55.4 ps
   * - top cells as placed, taps included, spares aside
     - 55,449
     - 44,117 (goal 45,000)
   * - hold buffers in the top
     - 6,217
     - 1,332
   * - power of the sustained workload, func, TT
     - 146.3 mW
     - 145.8 mW
   * - engines from the registers' mean, SS
     - -49.0 to +18.5 ps
     - -17.5 (e1) to +22.6 ps (e3, e4)
   * - engines from the registers' mean, FF
     - -12.6 to +38.4 ps
     - -9.6 (e0) to +40.0 ps (e3, e4)
   * - top register skew, SS and FF
     - 30.5 ps, 32.6 ps
     - 80.4 ps, 44.1 ps
   * - insertion delay at clk (registers' mean), SS, TT and FF
     - 526.5 ps, not read, 310.9 ps
     - 490.4 ps, 366.8 ps, 297.2 ps
   * - engine outline, top bounding box
     - 12,813 um2, 382,312 um2
     - 12,884 um2, 384,308 um2
   * - spare clusters, engine and top
     - none
     - 36 (324 cells), 55 (495 cells)

The insertion delays are sign-off's mean clock arrival at the top's
registers. The engine grew by 0.756 um in width, since its outline follows
the synthesized cell area and the collar's compare added 35.6 um2 of
cells; both outlines stay inside their limits (12,900 um2 and 385,000
um2).

The implementation margins of the specification are met at sign-off:
setup at least +20 ps at SS in func and bist and hold at least +5 ps at
FF in every mode, at both levels and in flat timing, and no slew pin
above 300 ps. The clock
figures of the plan are missed, worse than in 19e, as signoff/pending
records: the 15 ps window for the engines and the 40 ps register skew.
The cause in 19g is the column trunk's taper between ch12 and ch34
(above). The wider trunk rule was tried once (run 18, attempt A).

Inserted cells of the top by class, as ``make cell-classes`` counts them
on the final layouts:

.. list-table::
   :header-rows: 1

   * - Class
     - Run 19d
     - Release 1.1 (19g)
   * - synthesized cells
     - 21,572
     - 21,729
   * - taps
     - 5,577
     - 5,577
   * - repeater stations
     - 5,551
     - 5,553
   * - port buffers
     - 933
     - 955
   * - placement's repair buffers and gates
     - 2,677
     - 3,077
   * - repair_design buffers
     - 3,411
     - 3,132
   * - timing repair buffers and rebuilt gates
     - 1,702
     - 2,118
   * - hold buffers
     - 3,264
     - 1,332
   * - clock tree, trunk and delay buffers
     - 841
     - 641
   * - ECO slew buffers and stations
     - 4
     - 3
   * - placed, spares aside
     - 45,532
     - 44,117

Not done or not checked: the clock window and register skew of the plan
(pending), the wider trunk rule (one attempt), and an RTL review of R1 by
a second reader.
