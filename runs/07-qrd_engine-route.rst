Clock tree and routing of qrd_engine
====================================

We took the placed engine through the clock tree, global and detailed
routing, the ECO stage and the final stage to GDS (``make qrd_engine-final``),
then wrote its abstract and its Liberty views at SS, TT and FF
(``make qrd_engine-abstract``). Timing below is from one session a mode and
corner, on extracted wires (``make qrd_engine-final-timing``), and the tree
from ``make qrd_engine-clock-report``.

Clock tree
----------

The tree is built with BUFx16f at the root and BUFx4, BUFx8 and BUFx12f
below it, in clusters of at most 24 sinks within 20 um, with clock wires
estimated on M5. The two SRAM clock pins leave the clock net before the
tree is built. Each then gets a BUFx12f of its own on the parent net of the
nearest register leaf, so that it sees the registers' latency without
loading their leaf. The stage fails if the registers of clk spread by more
than 30 ps at either corner.

The first routed engine hung bank 1 on a leaf behind the lanes' clock gate
(``_06173_``), so the SRAM would have stopped whenever the lanes did. A
sign-off equivalence run on that layout found bank 1's clock pin on another
net than in the synthesized netlist. A detached pin now takes only a leaf
that its own clock net feeds through buffers alone::

   [INFO CTS-0901]  Latency 216.9 - 225.0 ps, skew 8.0 ps, largest slew at a register 35.4 ps, wire 6806 um
   u_store.u_bank0.u_ram: clock from clkbuf_leaf_22_clk on clknet_4_1__f_clk
   u_store.u_bank1.u_ram: clock from clkbuf_leaf_64_clk on clknet_4_4__f_clk

.. list-table:: Routed tree, latency midway between early and late arrival
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - register latency, mean
     - 203.7 ps
     - 115.6 ps
   * - register skew
     - 9.8 ps
     - 12.8 ps
   * - port registers from the mean
     - -2.5 to +4.1 ps
     - -2.7 to +6.9 ps
   * - SRAM clock pins from the mean
     - +0.3, +2.6 ps
     - +4.0, +6.1 ps

After the tree the constraints are read again with the tree marked as built,
so that the port delays count from the mean arrival, and setup (func, bist)
and hold (func, bist, shift) are repaired at both corners with 10 ps of hold
margin. The tree and the two repairs added 269 clock buffers and 1,040 hold
buffers.

Mode constraints in one session
-------------------------------

The first single-corner reports of the routed engine showed hold misses in
shift that the flow had never seen::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_input.vector_input[84]$_DFFE_PP_
   ...
        -10.6   slack (VIOLATED)

The flow repairs the modes one after the other in one session, reading the
constraints of each in turn. Clocks, delays and exceptions are replaced on
each read, but a case value that the next mode leaves out is not, so shift
kept func's ``scan_en = 0`` and the paths from scan_en were never timed.
The constraint reader now takes off every case value of the previous read
before it reads the next mode. The repairs after the tree and after global
routing then added the hold buffers on these paths (442 of them in shift at
global route).

.. list-table::
   :header-rows: 1

   * - Hold, shift mode, routed
     - SS
     - FF
   * - case values kept from func
     - -0.45 ps
     - -10.59 ps
   * - case values cleared per mode
     - +23.3 ps
     - +7.7 ps

Routing
-------

Signals route on M2 to M6 and the clock on M4 to M6, with a quarter of each
layer's tracks held back at global route. Global routing started with 287
tracks of overflow and ended with none. Detailed routing took eight
iterations and 5 s to reach no violation, and the final check of the
router's rules on the filled layout found none. The kit's technology LEF has
no antenna rules, so check_antennas has nothing to report. The ECO stage
found nothing to repair and passed the database on.

Rows are filled with FILLER and FILLERxp5 of all three thresholds. The
decap cells are left out because their M1 obstructions can cross wires that
are already routed. The GDS is streamed from the DEF with the kit's layer
map and merged with the kit's cell libraries. The SRAMs have no GDS and stay
empty cells.

Result
------

.. list-table:: Routed engine, one mode and corner a session
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +26.9 ps
     - +23.3 ps
     - +189.6 ps
     - +7.7 ps
   * - bist
     - +26.9 ps
     - +23.3 ps
     - +189.6 ps
     - +7.7 ps
   * - shift
     - +2,944 ps
     - +23.3 ps
     - +3,473 ps
     - +7.7 ps

The routed engine has 29,318 cells, 2.9% of them SLVT. Stage times on 4 threads
were 16 s for the tree, 9 s for global routing, 5 s for detailed routing,
6 s for the ECO check and 3 s for the final stage. The GDS merge took 20 s.

The sign-off command run with ``--only slack,electrical,clocks,placement,routing``
on this layout passed all five checks. Its figures agree with ours within
a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack (func and bist, SS)
     - +35.0 ps
   * - hold slack (every mode, FF)
     - +9.3 ps
   * - clock latency, SS
     - 201 ps
   * - clock skew
     - 13.9 ps
   * - port skew
     - 8.3 ps
   * - clock slew
     - 24.2 ps
   * - router violations
     - 0
   * - cells, cell area
     - 29,318, 4,579.7 um2
   * - utilization
     - 58.0%

Not checked
-----------

- The SRAM paths rest on its typical-only view and are estimates.
- DRC and LVS on the GDS, IR drop, power and equivalence of the routed
  netlist have not run yet.
- The views carry the engine's routed tree (about 188 ps inside at SS,
  111 ps at FF, by the Liberty clock tree paths). Flat timing of the top with
  the engine's parasitics has not run.
