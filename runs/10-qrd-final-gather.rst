Final gather stage of qrd
=========================

The routed top of run 09 missed setup at SS by 85 ps on the data registers
of the final gather stage (fed from P12), by 7 ps on P34's valid and by
30 ps on BIST fail flag 8 from e4. We rebuilt the whole top from synthesis
for each step below (``make qrd-final qrd-final-timing``) on the engine of
run 07, rebuilt unchanged from the same commit.

Registered grant
----------------

The final stage made its grant from the valids of P34, P12, e0 and P5 in
the same cycle and used it to select all 416 data bits, so the valids of
both ends of the L drove the select tree of the det register. The stage now
registers its grant and transfers in the next cycle. A sender holds its
valid and data until its ready, so the registered grant still names a
waiting input, which an assertion in ``gather_final`` checks. The
contention-free latency grows by one cycle to 2 (e0), 3 (e1 to e5) and 4
(e6, e7), inside the limit of 4, and the gather's latency assertions were
moved with it. The BIST controller registers the 16 collar flags once on
their way and still reads them at the end of its 16-cycle drain. The bench
(11 runs, ``FIGURE bist_cycles`` 5,138 unchanged) and the top's mutants
pass.

The first routed top with this RTL was worse::

   Startpoint: u_gather.u_final.granted[0]$_DFFE_PP_
   Endpoint: u_gather.u_final.det_data[296]$_DFFE_PP_
     1680.5   data arrival time
     -225.1   slack (VIOLATED)

The placer had put the grant in the corner at (101, 135) um, the select
gate of bit 296 in channel ch23 at (130, 453) and the det register in
channel ch01 at (131, 244), beside the buses from P12 and P34 and 115 um
from its pin. The select climbed the column and its result came back down.

Fence at the inner corner
-------------------------

A fence of 50 x 50 um in the northeast of the corner, beside the detector
pins, now takes the final stage's registers and the gates that serve them
alone (1,713 cells), as the other nodes' fences do. The buses from P12 and
P34 then end at their select gates next to the det register.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS, func and bist
     - Hold SS / FF
     - Gcell overflow after repair
     - Router violations
   * - run 09, grant from the valids
     - -85.4 ps
     - +8.1 / +1.6 ps
     - 1
     - 0
   * - registered grant, no fence
     - -225.1 ps
     - +0.9 / -8.3 ps
     - not read
     - 0
   * - registered grant, fence
     - +17.8 ps
     - +2.6 / +2.8 ps
     - 1
     - 0

The worst path is now the vector bus from the router to e7 at the far end
of the strip (+17.8 ps), then the CORDIC gain stage (+39.7 ps).

Margins for sign-off's extraction (not kept)
--------------------------------------------

Sign-off read this layout 30 ps worse than our extraction (run 11), and
found 26 pins over the slew limit of 320 ps at SS, all on repeaters that
repair had put on wires across the engines. We tried a setup margin of
40 ps in place of 10 and a repair of slew and load with 30% margin at
global route. That repair inserted 9,145 buffers in 8,533 nets::

   [INFO RSZ-0034] Found 1914 slew violations.
   [INFO RSZ-0037] Found 1976 long wires.
   [INFO RSZ-0038] Inserted 9145 buffers in 8533 nets.

The detailed route still closed to no violation, but setup before the
ECO stage was -23.3 ps on our extraction, against +17.8 ps without the
margins, so we stopped the run in its ECO stage and kept the layout above.
The slew misses stay open.

Not checked
-----------

- These figures are the flow's own, one mode and corner a session. The
  sign-off run on this layout is in run 11.
- Global routing ended with 1 gcell edge over after repair, as in
  run 09, and detailed routing still closed to no violation.
