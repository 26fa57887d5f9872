Lane count from the first engine synthesis
==========================================

The engine was synthesized at 1.0 ns for each lane count with the slow
corner's RVT cells and the SRAM's Liberty as a macro, and the engine's
unit bench measured the sustained cycles per vector with its queue kept
full. Both ran on the RTL of the commit that sets ``LANES``.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per vector
     - Engine rate (M/s)
     - Load at 414 tones
     - Cells
     - Flops
     - Cell area (um2)
   * - 3
     - 63.97
     - 15.63
     - 74%
     - 20,114
     - 4,866
     - 5,475
   * - 4
     - 47.99
     - 20.84
     - 56%
     - 22,039
     - 5,157
     - 5,703
   * - 5
     - 46.99
     - 21.28
     - 54%
     - 24,132
     - 5,480
     - 5,966
   * - 6
     - 45.00
     - 22.22
     - 52%
     - 26,049
     - 5,767
     - 6,192

The 414-tone engines need 11.59 M vectors/s, so a 10% margin needs
12.75 M/s, or at most 78 cycles a vector. Every count meets that: the
measured schedule is shorter than the plan's ceil(256/L), because the
renormalization works on Q^H y and R instead of on Q, which takes 168
lane products a vector instead of about 256. Among the eligible counts,
6 lanes bring the engine nearest 26,000 cells, so ``LANES`` is 6.

Note that lanes 5 and 6 gain little over 4, because the twelve dot
products of a vector still take three and two rounds of eight cycles, and
the SRAM reads of the two anchors set the rest of the frame.

Not checked here: timing after placement, and the area with scan flops,
which the placement runs record. The cell area at 6 lanes is 38% above
the plan's 4,500 um2, so the engine outline grows at 52% utilization.
