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
