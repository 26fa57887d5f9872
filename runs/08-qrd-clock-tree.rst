Clock tree of qrd
=================

The top's tree reaches its own 5,886 registers on clk and the clock pins of
the eight engines. Each engine brings its own tree inside, about 188 ps at
SS and 111 ps at FF by the clock tree paths of its routed view, so its pin
must be clocked that much ahead of the top's registers. We built the tree
with ``make qrd-cts`` and read it with ``make build/qrd/reports/clock_5_cts.rpt``
(flow/scripts/clock_report.tcl), which adds each engine's insertion delay
from its Liberty view, at the slew that its pin sees, to the latency at the
pin.

First tree
----------

The tree builder balanced the engines against the registers by their views,
but it did so with delay spread over the lower levels of the tree. Two
registers of neighbouring CORDIC stages shared only the first 104 ps of a
510 ps tree, so 5% of derate on the rest took about 40 ps from every path
between them. Hold repair then put buffers on the D pins of these paths::

   [INFO CTS-0901]  Latency 302.2 - 535.7 ps, skew 233.5 ps, largest slew at a register 33.2 ps, wire 15949 um
      10.4 1460.2   clock reconvergence pessimism
     -15.7   slack (VIOLATED)      u_anchor.u_cordic.g_iteration[5].u_stage.x_kept[19]

Engine e7 also came out 55 ps ahead of the mean of the top's registers,
because its branch had one level fewer than the others.

Fixes
-----

- A chain of BUFx4 at the root, ahead of every sink but the engines, holds
  the delay that the engines need inside. It is dont-touch, so the tree
  builder keeps it and balances the engines' branch against it, and it is
  common to every register of the top. Eight stages (253 ps) made the whole
  tree longer than needed, and four stages are used now.
- After the tree, an engine whose registers are clocked more than 15 ps
  ahead of the mean gets a BUFx4 at its clock pin, one at a time. e7 took
  two of them (-55.1 ps, -23.5 ps, then +0.9 ps).
- The stage fails when the top's registers spread by more than 60 ps at
  either corner. The top's registers span 660 um of the L, and the bound
  that matters, registers on port paths within 30 ps of the mean, is read
  from the clock report.

The port budgets of rst_n and reg_rst_n are no longer tied to a reference
pin. Those two ports are bounded by ``set_max_delay -ignore_clock_latency``,
and a reference pin brought the whole tree's latency into that bound again,
which failed the reset synchronizer by 22 ps after the tree.

Result
------

.. list-table:: Top tree, latency midway between early and late arrival
   :header-rows: 1

   * - Figure
     - After the tree, SS
     - Routed, SS
     - Routed, FF
   * - top registers, mean latency
     - 601.5 ps
     - 551.2 ps
     - 339.3 ps
   * - top registers, spread
     - 65.1 ps
     - 65.4 ps
     - 40.5 ps
   * - port registers from the mean
     - -7.3 to +37.5 ps
     - -11.0 to +29.6 ps
     - -10.2 to +21.7 ps
   * - engines' registers from the top's mean
     - -1.3 to +16.4 ps
     - +14.5 to +35.0 ps
     - +1.9 to +28.3 ps

The clock tree stage read the engines within 10 ps of the top's mean on
placement estimates (``registers -8.0 to -1.8 ps from the mean``). Once
routed, the column engines e1 to e4 came out 33 to 35 ps late at SS,
because their branch climbs the column on routed wires that the estimate
took shorter. The port registers stay within 30 ps of the mean at both
corners. The tree built 660 clock buffers in 13 to 18 levels.

Not checked
-----------

- The engines' latency is read from their views. Flat timing with each
  engine's own parasitics has not run.
- The tree's insertion of 550 to 600 ps at SS is long, and the CORDIC
  paths carry the derate on most of it. A tree rooted nearer the middle of
  the L was not tried.
- The engine balance is done on placement estimates. A second balance on
  the routed tree, or on global-route estimates, was not tried.
