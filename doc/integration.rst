Integration notes
=================

``qrd`` is an L-shaped block that wraps the MIMO detector. Five placements
of the hardened ``qrd_engine`` stand in a column on the west side and three
in an arm along the south. The corner between the arms holds the anchor
unit, the vector router, the final gather stage, the BIST controller and
the register port. Each engine holds two 256x128 SRAMs, 16 in all. The
detector fills the notch to the northeast and takes the 416-bit result
link on the notch's two inner edges. The ports are listed in *Interface*,
section Top-level ports (doc/interface.rst), and are not repeated here.

The outline and pins below were read from the final layout of the top
(build/qrd/6_final.def of the clean sign-off run, run 16), routed on
2026-12-23 with the flow of 3dc450c, the M8 and M9 mesh and the
checkerboard bumps. The top's figures come from its full sign-off run on
that layout (build/signoff/make/qrd) and the engine's from its own full
run (build/signoff/make/qrd_engine). Budgets come from
flow/constraints/qrd.sdc and qrd_engine.sdc, and the grid from
flow/qrd/pdn.tcl and flow/qrd/config.tcl. Figures that rest on the SRAM's
typical-only view are marked (est.).

Outline and notch
-----------------

The die is a polygon, so the notch lies outside it. Coordinates are in um
from the southwest corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die vertices
     - (0, 0), (0, 659.880), (135.972, 659.880), (135.972, 129.465),
       (579.366, 129.465), (579.366, 0)
   * - bounding box
     - 579.366 x 659.880 um
   * - notch
     - 443.394 x 530.415 um, from (135.972, 129.465) to (579.366, 659.880)
   * - area of the L
     - 147,129 um2
   * - engine outline
     - 135.972 x 94.230 um
   * - column engines e0 to e4
     - x = 0, lower edges at y = 141.210, 247.320, 353.430, 459.540 and
       565.650, with e0, e2 and e4 mirrored (FS) and e1 and e3 in N
   * - arm engines e5 to e7
     - y = 0, left edges at x = 147.840, 295.632 and 443.376, all N
   * - gap between the corner and e0
     - 11.745 um, y = 129.465 to 141.210, opening onto the notch
   * - gap between the corner and e5
     - 11.868 um, x = 135.972 to 147.840

The DEF also carries a placement blockage over the whole notch and routing
blockages on M1 to M9 that start 0.1 um inside it, at (136.072, 129.565),
so that the detector pins keep their spacing.

The block routes signals on M2 to M7 and its clock on M4 to M7. Over an
engine the top routes on M7 alone, since the engine's view closes the
layers below it. M8 and M9 carry the supply mesh alone, which covers
60% of each layer, so the chip should route no signal across the L.

Pins
----

The signal pins lie on the tracks at the die edge, at least two tracks
apart. The west and south pins were placed by the router's pin placer
along the corner's edges and, on the south, the gap beside it. They stop
1 um short of e5. The detector pins are drawn at fixed positions, 0.4 um
long, and end 0.1 um short of the notch edge, so the detector's wires
reach them across that 0.1 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layers
     - Extent along the edge
   * - clk
     - 1
     - west
     - M4
     - y = 126.000 to 126.024
   * - rst_n
     - 1
     - west
     - M4
     - y = 78.576 to 78.600
   * - est_*
     - 272
     - west
     - M4 (165), M6 (107)
     - y = 81.984 to 128.480
   * - rx_*
     - 150
     - west
     - M4 (89), M6 (61)
     - y = 93.072 to 125.280
   * - det_data[205:0]
     - 206
     - notch, west inner edge (the gap above the corner), x = 135.472 to
       135.872
     - M4 (bits 117:0), M6 (bits 205:118)
     - y = 129.792 to 141.048
   * - det_data[415:206], det_ready, det_valid
     - 212
     - notch, south inner edge (north edge of the strip), y = 128.965 to
       129.365
     - M5
     - x = 136.272 to 156.552
   * - reg_* except reg_wdata[31:1]
     - 46
     - south
     - M5, M7
     - x = 131.392 to 139.616
   * - reg_wdata[31:1]
     - 31
     - south
     - M5, M7
     - x = 1.088 to 2.760
   * - scan_en, scan_mode, scan_in, scan_out
     - 146
     - south
     - M5 (50), M7 (96)
     - x = 2.752 to 146.784
   * - VDD, VSS
     -
     - top face
     - M9 straps
     - over the whole L

The est and rx pins interleave along the west edge. Only bit 0 of
reg_wdata is read, because bit 0 of CONTROL is the only writable register
bit, and the other 31 pins can be tied.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Registers
   * - clk
     - west, M4, y = 126.0 um
     - 1.0 ns in func and bist, 10 ns in shift
     - 5,906 at the top, 5,916 in each engine
   * - reg_clk
     - south, M7, x = 134.736 um
     - 5.0 ns in all modes, asynchronous to clk
     - 51, the register port

The constraints take 30 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% OCV. The top's tree starts with a chain of six BUFx4 delay
buffers ahead of every sink but the engines, and every engine except e5
has one to three BUFx4 at its clock pin, so that the engines' own trees
line up with the top's registers. Latency below is midway between early
and late arrival. The top's clk figures come from the flow's clock report
on the final layout (build/qrd/reports/clock_6_final.rpt), and its mean
latency agrees with the clock arrival of the top's sign-off run within
0.1 ps. The engine has no clock report, so its latency is taken from the
clock arrival of each corner in its sign-off report
(build/signoff/make/qrd_engine/report.json), and its spread from the
single figure that the report gives over all its corners. The clock report
covers clk only, so the reg_clk figure comes from the top's sign-off
timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk, top registers, mean latency from the pin
     - 526.5 ps
     - 310.9 ps
   * - clk, top registers, spread
     - 30.5 ps (511.6 to 542.1 ps)
     - 32.6 ps (295.0 to 327.6 ps)
   * - clk, port registers from the mean
     - -14.9 to +13.6 ps
     - -12.3 to +16.1 ps
   * - clk, engine registers from the top's mean
     - -49.0 ps (e5) to +18.5 ps (e7)
     - -12.6 ps (e5) to +38.4 ps (e7)
   * - clk, engine alone, mean latency from its pin
     - 201.0 ps
     - 114.5 ps
   * - clk, engine alone, spread
     - at most 13.0 ps
     - at most 13.0 ps
   * - reg_clk, mean latency from the pin
     - 57.5 ps
     - 33.5 ps

The port budgets count from the mean clock arrival at the block's
registers, not from the clk pin. The chip's tree must therefore deliver
clk to the pin earlier than to the neighbouring registers by the mean
latency of the corner, or the difference comes out of the budget.

Both resets are asynchronous and active low. Each passes a two-stage
synchronizer in its domain and is then used as a synchronous reset,
and the engines get a registered copy of the core reset. The chip can
therefore assert and release them from any clock, but each must stay low
for at least three cycles of its own clock. The path from each reset pin
to its first synchronizer stage is bounded at one period of its clock
(1.0 ns for rst_n, 5.0 ns for reg_rst_n) and has no hold check. What each
port does during a reset is given in *Interface*, section Resets.

Modes and test
--------------

Apart from scan_mode and scan_en the block has no mode pins. BIST is
started through the register port.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - scan_mode
     - scan_en
     - BIST
   * - func
     - 1.0 ns
     - 0
     - 0
     - idle
   * - bist
     - 1.0 ns
     - 0
     - 0
     - running
   * - shift and capture
     - 10 ns
     - 1
     - 1 to shift, 0 to capture
     - idle

scan_mode and scan_en must be tied low in mission mode, because func and
bist are timed with both at 0. In those modes scan_in and scan_out are
timed for hold only.

Scan
~~~~

scan_mode stays at 1 for the whole test. It holds the internal resets
inactive and replaces SRAM read data by the bank's write data ahead of the
read register, and scan_en drives the test enable of the clock gates.
The chains shift with scan_en at 1 and clk at up to 100 MHz (10 ns).
Capture with scan_en at 0 is timed in the same 10 ns mode, and at-speed
capture is not constrained.

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan pins
     - Clock
     - Flops
     - Inverted at scan_out
   * - top 0 to 6
     - scan_in[6:0], scan_out[6:0]
     - clk
     - 844 (chains 0, 1, 2, 4, 5), 843 (chains 3, 6)
     - chains 3 and 6
   * - top 7
     - scan_in[7], scan_out[7]
     - reg_clk
     - 51
     - yes
   * - engine e, chain i (i = 0 to 7)
     - scan_in[8e + 8 + i], scan_out[8e + 8 + i]
     - clk
     - 740 (i even), 739 (i odd)
     - i odd

The 72 chains hold 53,285 flops. The longest takes 844 shifts, 8.44 us a
load at 10 ns. Every stage inverts, because the kit's scan flop has only
an inverted output, so a chain of odd length delivers its pattern
inverted. The hand-off's chain map (doc/chain_map.csv) lists the flops of
each chain in order.

Chain 7 shifts on reg_clk, which is timed at 5.0 ns in all modes. scan_en
reaches its registers within one shift period (10 ns) of the clk edge that
launched it and has no hold check there. The tester should therefore keep
reg_clk still for one shift period after each change of scan_en.

Memory BIST
~~~~~~~~~~~

BIST runs March C- with a solid and a checkerboard background on all 16
SRAMs at once, at the functional clock of 1.0 GHz. A start is accepted
only when the block is idle, so the estimator and receiver must stop
(est_valid and rx_valid low) and the results must drain first. Each
register access takes about ten reg_clk cycles.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Data
   * - 1
     - read until bit 0 (idle) is 1
     - STATUS (0x01)
     - 0x00000001
   * - 2
     - write
     - CONTROL (0x00)
     - 0x00000001
   * - 3
     - read until bit 1 (busy) is 0 and bit 2 (done) is 1
     - STATUS (0x01)
     - 0x00000005 (idle and done)
   * - 4
     - read
     - BIST_FAIL (0x02)
     - bit 2e + b set for a failure in engine e, bank b

STATUS bit 3 (error) must then read 0. A start is refused when the block
is busy or not idle, and a refused start sets error and leaves done as it
was, so a done bit from an earlier run would otherwise pass for this one.

est_ready and rx_ready are low during the run. Afterwards both banks of
every engine are empty, and vectors of the slot whose anchors were
arriving are dropped and counted in DROPPED, so the estimator should
restart with a new slot.

By the controller RTL (rtl/top/bist_controller.sv) busy is high for 5,137
clk cycles: one clear cycle, 2 x 10 x 256 = 5,120 March operations and a
drain of 16 cycles. est_ready and rx_ready stay low one cycle longer,
5,138 cycles or 5.14 us, against the limit of 20,000 cycles. The
gate-level BIST run on the final netlists of run 16 measured the same
counts. The hand-off's BIST map (doc/bist_map.csv) ties each flag bit to
its SRAM and collar instance.

Power grid
----------

The top's grid is a mesh on M8 and M9 over the whole L, with no grid in
the notch. M9 carries the supply pins, where the bumps land. Below the
mesh, M5 straps feed the M1 and M2 rails in the corner, the strip and the
channels, and the mesh joins each engine's M7 straps, which are its
supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Spacing
     - Pitch
   * - M9
     - mesh and supply pins
     - 1.8 um
     - 1.2 um
     - 6.0 um per VDD and VSS pair
   * - M8
     - mesh, joined to the engines' M7
     - 1.8 um
     - 1.2 um
     - 6.0 um per VDD and VSS pair
   * - M7 (engine)
     - engine supply pins
     - 0.544 um
     - 0.544 um
     - 10.8 um

The bump sites form a square grid of 35 um, starting 17.5 um from the
origin, and VDD and VSS alternate along every row and column. The bumps of
one net therefore stand about 50 um apart along the diagonals. Each pad is
16 um square on M9 and moves along x onto the nearest strap of its net, at
most 8.75 um. A site is kept only where its whole pad lies inside the L.
``make qrd-bumps`` writes the bump centres to build/qrd/bumps.csv (net, x
and y in um) and the feed points for sign-off, three on each strap under a
pad. The grid has 56 VDD and 56 VSS bumps, with 504 feed points on each
net.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static IR drop of the top, VDD
     - 1.5%
     - 0.71%, 4.99 mV (est.)
   * - static IR drop of the top, VSS
     - 1.5%
     - 0.95%, 6.65 mV (est.)
   * - static IR drop of the engine alone, worse rail (VDD)
     - 0.5%
     - 0.28%, 1.95 mV (est.)
   * - power of the block, sustained workload, func, TT
     -
     - 146.3 mW (est.)
   * - power of one engine, sustained workload, func, TT
     -
     - 16.96 mW (est.)

The drops of the two levels add, so their limits share the 2% per rail of
the specification. On the worse rail the two levels together drop 1.22%.
The top's drop and power come from its sign-off run, and the engine's
from its own. Each SRAM is taken at 3 mW, and its share of the power
rests on the typical-only view. In the block's power every engine counts
with the 16.96 mW of its own run, 135.7 mW of the 146.3 mW in all. The
drop is measured from the feed points under the bump pads, so the bumps
and the package are not in it. The worst spots of the top are clock
buffers in the column's channels, between e1 and e2 on VDD and between e3
and e4 on VSS. The routed top of run 11 had 1.6 um straps at a 21.6 um
pitch and bumps of one net 50 um apart on a square grid, and it dropped
2.17% on VDD and 2.79% on VSS, worst inside e2. The mesh and bump sites
above replace that grid.

Port budgets
------------

Budgets are the delay outside the block, counted from the mean clock
arrival at the block's registers, with 0 as the minimum. The inputs are
driven by BUFx4_ASAP7_75t_R, est_ready and rx_ready carry 10 fF and the
other outputs 5 fF. Setup is measured at SS in func and bist (in shift for
the scan pins), hold at FF in all three modes. ``make handoff`` writes the
slack of each port group in every mode and corner to doc/budgets.csv, and
the tables give the worst of each group. Where sign-off kept no path of an
input's own at the endpoints it reaches, doc/budgets.csv gives a lower
bound, and the tables say "at least".

.. list-table:: Top (flow/constraints/qrd.sdc)
   :header-rows: 1

   * - Ports
     - Clock
     - func and bist
     - shift
     - Setup slack, SS
     - Hold slack, FF
   * - est_valid, est_data, est_last, est_rb, est_slot in, est_ready out
     - clk
     - 500 ps
     - 4.0 ns
     - 31.4 ps
     - 9.3 ps
   * - rx_valid, rx_data, rx_tone, rx_symbol, rx_slot in, rx_ready out
     - clk
     - 450 ps
     - 4.0 ns
     - 10.6 ps
     - 27.2 ps
   * - det_ready in, det_valid and det_data out
     - clk
     - 400 ps
     - 4.0 ns
     - 163.0 ps
     - 30.6 ps
   * - scan_en, scan_mode, scan_in and scan_out except bit 7
     - clk
     - 400 ps, hold only
     - 4.0 ns
     - 3,660.9 ps (shift)
     - 17.7 ps
   * - reg_req, reg_write, reg_addr, reg_wdata, scan_in[7] in, reg_ack,
       reg_rdata, scan_out[7] out
     - reg_clk
     - 2.0 ns
     - 2.0 ns
     - 2,680.7 ps
     - 13.4 ps
   * - rst_n
     - clk
     - 400 ps, 1.0 ns to the synchronizer
     - not used
     - 524.5 ps
     - no check
   * - reg_rst_n
     - reg_clk
     - 2.0 ns, 5.0 ns to the synchronizer
     - not used
     - 2,937.1 ps
     - no check

The setup figures of est and rx are the same in func and bist. They are
set by the path from est_last to the enable of the intake's second clock
gate (u_anchor.u_intake.u_second_gate) and by the path from rx_valid to
the router's slot register (u_router.vec_slot[2]), which is also the
top's worst setup path in sign-off.

The engine leaves 60% of the period on both sides of each data port to
the top, 600 ps at 1.0 GHz and 6.0 ns in shift. The top must meet that
budget at all eight placements, which flat timing checks. On the final
layout flat timing met every mode, with a worst setup slack of 15.3 ps at
SS (the top's own registers, u_router.vec_slot[2]) and a worst hold slack
of 6.1 ps at FF (the top's own registers). The engines' worst setup slack
is 43.3 ps at SS (e4).
The engine registers its data ports inside. res_ready is the exception,
since it drives the result register's enable directly, and it takes the
same budget.

.. list-table:: Engine (flow/constraints/qrd_engine.sdc)
   :header-rows: 1

   * - Ports
     - Setup slack, SS
     - Hold slack, FF
   * - rst_n
     - at least 41.5 ps
     - at least 24.9 ps
   * - anc_valid, anc_start, anc_slot, anc_addr, anc_data in, anc_ready out
     - 41.5 ps
     - 20.6 ps
   * - vec_* in, vec_ready out
     - 39.5 ps
     - 23.4 ps
   * - res_ready in, res_valid and res_data out
     - at least 111.5 ps
     - 25.3 ps
   * - bist_en, bist_valid, bist_write, bist_addr, bist_pattern,
       bist_clear in, bist_fail out
     - at least 41.8 ps
     - 26.6 ps
   * - scan_en, scan_mode, scan_in in, scan_out out
     - 2,963.0 ps (shift)
     - 9.2 ps

The engine's scan_in is also timed for setup in func and bist, with
149.5 ps at SS.

What was not checked
--------------------

- The SRAM has a typical-only view, so its delays carry a 10% derate at SS
  and FF in place of 5%. Every figure on an SRAM path is an estimate, in
  particular the functional paths with the BIST collar in place. Flat
  timing on the final layout gives 532.9 ps (est.) of setup slack at SS
  from the read data into the read register and 192.4 ps (est.) into the
  SRAM's input pins, both worst in e0 bank 0, against the 50 ps that the
  specification asks for.
- The kit has no layout for fakeram_256x128, so the GDS of both levels
  carries each SRAM as its abstract only, an empty cell at its place. The
  chip team must merge the SRAM layout. DRC and LVS take the SRAMs as
  their LEF pins and do not see inside them. Simulation uses the
  project's plain-write model of the macro, because the kit's model ORs
  each write into the old word.
- DRC was run on a sample of windows. The engine's own run checked 36 of
  its 140 windows and the top's run 766 of its 3,828.
- The IR drop is static. Dynamic drop and current density were not
  analysed.
- The gate-level BIST ran on netlists without timing. The bist mode at
  1.0 GHz rests on static timing.
- Scan was simulated as a shift through every chain and one capture. No
  test patterns were generated and no fault coverage was measured.
- The clock report and the top's sign-off read each engine through its
  abstract and Liberty views. Only the project's flat timing uses each
  engine's parasitics, in all eight placements.
- Spacing between the detector pins and the detector's own pins and wires
  across the notch edge has not been checked, and neither has DRC across
  the boundary.
- Misses that are still open stand with their figures in signoff/pending,
  which lists none after this run. The top's sign-off run passed its
  electrical check, but its slowest pin (max_length36272/A) reads 317.5 ps
  at SS against the 320 ps slew limit, a margin under 1%, so a small
  change of the layout could move it over.
