First synthesis of qrd_engine
=============================

We synthesized the engine RTL as it stands, with ``LANES = 6``, against
flow/constraints/qrd_engine.sdc at 1.0 ns (``make build/qrd_engine/1_synth.v``).
The libraries were the ASAP7 slow corner in LVT and RVT and the
fakeram_256x128 view. Registers were kept under their RTL names and in their
true polarity. The run took 4 s on 4 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, all
     - 26,051
   * - SRAM macros
     - 2
   * - clock gates (ICGx1)
     - 1
   * - flops (all DFFHQNx1 to x3)
     - 5,916
   * - inverters
     - 6,188
   * - buffers and ties
     - 9
   * - LVT share of standard cells
     - 14.1% (3,673)
   * - area, all
     - 6,605.1 um2
   * - area of the SRAMs
     - 2,751.9 um2
   * - area of the standard cells
     - 3,853.2 um2

The planned engine was about 26,000 cells and 4,500 um2 of cells, and the
specification's limit on synthesized cells is 1.5 times its planned 52,000.
The count lands on the plan at six lanes. The lane count is not chosen yet,
because that needs the measured cycles per vector.

Every flop mapped to DFFHQN, which has only an inverted output. Because
registers keep their polarity, most flops carry an inverter behind them,
which explains the inverter count.

Timing
------

Synthesis estimates the layout and reports the clock met with 4 ps to spare.
Its plain timing report, with ideal clocks and wires by fan-out, gives a
worst slack of -228 ps and a total of -57.8 ns::

   Note: [FLOW-040] 26051 cells, 5916 of them registers, area 6605.1; the clock
   of 1000 ps is met with 4 ps to spare, by an estimate of the layout
   Note: [FLOW-046] the latest path runs from g_lane[4].u_lane.negate_product
   to g_lane[4].u_lane.accumulator[39]

The latest path is the accumulate of a lane: the product's sign fans out to
38 pins and then passes a chain of nine full adders. The figures rest on an
estimate only. Placement and repair will decide whether the lanes need
another stage.

Not checked
-----------

- No equivalence or simulation was run on this netlist.
- The SRAM view is typical only, so its timing is an estimate.
