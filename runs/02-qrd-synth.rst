First synthesis of qrd
======================

We synthesized the top RTL as it stands against flow/constraints/qrd.sdc,
with the eight engines as black boxes that have their ports alone
(``make build/qrd/1_synth.v``). The libraries and register settings were
those of the engine run. The run took 4 s on 4 threads.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, all
     - 23,193
   * - engine black boxes
     - 8
   * - top logic cells
     - 23,185
   * - clock gates (ICGx1)
     - 93
   * - flops (all DFFHQNx1 and x2)
     - 5,944
   * - inverters
     - 4,389
   * - buffers and ties
     - 8
   * - LVT share of standard cells
     - 8.0% (1,852)
   * - area of the top logic
     - 3,565.2 um2

The plan put the top logic at about 15,000 cells, so this count is 55% over
it. It is within the specification's limit, which allows 1.5 times the
planned 30,000.

Timing
------

Synthesis reports the clock met with 2 ps to spare by its layout estimate.
With ideal clocks its report gives -33 ps worst and -0.31 ns total::

   Note: [FLOW-040] 23193 cells, 5944 of them registers, area 3565.2; the clock
   of 1000 ps is met with 2 ps to spare, by an estimate of the layout
   Endpoint u_anchor.u_packer.word[114]$_DFF_P_/D, slack -33.2958

The estimate's latest path is a CORDIC stage of the anchor unit, and the
worst by the plain report is in the anchor packer, where the exponent fans
out to 38 pins. Without the engine views the paths into and out of the
engines are timed against the default guesses for a black box (outputs at
40% of the period and inputs due at 60%).

Not checked
-----------

- No equivalence or simulation was run on this netlist.
- The paths through the engine ports rest on guesses until the engine
  abstract exists.
