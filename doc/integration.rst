Integration notes
=================

``qrd`` is an L-shaped block that wraps the MIMO detector. Five placements
of the hardened ``qrd_engine`` stand in a column on the west side and three
in an arm along the south. The corner between the arms holds the anchor
unit, the vector router, the final gather stage, the BIST controller and
the register port. Each engine holds two 256x128 SRAMs, 16 in all. The
detector fills the notch to the northeast and takes the 416-bit result
link on the notch's two inner edges. The ports are listed in *Interface*,
section Top-level ports, and are not repeated here.

Release 1.5.1 (section Release 1.5.1 below) has release 1.5's netlists
and layouts, and like it keeps the floorplan, the grid and the clock
structure of release 1.1. The top's clock is a planned trunk
(section Clock structure below), the long buses carry repeater stations,
both levels carry spare cells, and the top's hold repair may use the kit's
delay cells HB1xp67 to HB4xp67, which every other repair leaves alone
(the top holds 1,242 of them). The engine's BIST collar compares the
bank's read data after the scan bypass (section Scan).

The outline and pins below were read from the final layout of the top
(build/qrd/6_final.def of the release run, run 23), laid out on
2026-12-25 from commit afe2565 with the M8 and M9 mesh and the
checkerboard bumps. The top's figures come from its full sign-off run on
that layout (build/signoff/make/qrd) and the engine's from its own full
run (build/signoff/make/qrd_engine). The engine was laid out again in the
same run and came out byte-equal to the final layouts of runs 21 and 22.
Both levels ended in SIGNOFF PASS, and the project's scan shift, reset and
flat timing checks and its 13 targets passed. Both levels then passed the
sign-off command's release bars (``--release``) on the same layouts. The
hand-off views and maps were written in the same clone at the same
commit. Release 1.5.1's run 24b rebuilt both levels to the same layouts,
and its figures, maps and budgets equal these. Budgets come from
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
     - (0, 0), (0, 659.880), (136.728, 659.880), (136.728, 129.465),
       (582.390, 129.465), (582.390, 0)
   * - bounding box
     - 582.390 x 659.880 um
   * - notch
     - 445.662 x 530.415 um, from (136.728, 129.465) to (582.390, 659.880)
   * - area of the L
     - 147,922 um2
   * - engine outline
     - 136.728 x 94.230 um
   * - column engines e0 to e4
     - x = 0, lower edges at y = 141.210, 247.320, 353.430, 459.540 and
       565.650, with e0, e2 and e4 mirrored (FS) and e1 and e3 in N
   * - arm engines e5 to e7
     - y = 0, left edges at x = 148.560, 297.120 and 445.632, all N
   * - gap between the corner and e0
     - 11.745 um, y = 129.465 to 141.210, opening onto the notch
   * - gap between the corner and e5
     - 11.832 um, x = 136.728 to 148.560

The DEF also carries a placement blockage over the whole notch and routing
blockages on M1 to M9 that start 0.1 um inside it, at (136.828, 129.565),
so that the detector pins keep their spacing.

The block routes signals and its register clock tree on M2 to M7, and the
clock trunk on M6 and M7 apart from its short branches and pin access.
Over an engine the top routes on M7 alone, since the engine's view closes
the layers below it. M8 and M9 carry the supply mesh alone, which covers
60% of each layer, so the chip should route no signal across the L.

The long buses from the corner to e4 and e7, and from the merge nodes in
the column and the strip to the final stage, are repeated by stations of
BUFx8 (LVT), one buffer a bit in every column channel and in the strip
above e5, e6 and e7. The final layout holds 5,554 of them.

Pins
----

The signal pins lie on the tracks at the die edge, at least two tracks
apart. clk is fixed on the corner's west edge, 3 um below the strip's
north edge, level with the root of the clock trunk. The other west and
south pins were placed by the router's pin placer along the corner's edges
and, on the south, the gap beside it. They stop 1 um short of e5. The
detector pins are drawn at fixed positions, 0.4 um long, and end 0.1 um
short of the notch edge, so the detector's wires reach them across that
0.1 um.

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
     - y = 126.480 to 126.504
   * - rst_n
     - 1
     - west
     - M6
     - y = 128.448 to 128.480
   * - est_*
     - 272
     - west
     - M4 (162), M6 (110)
     - y = 82.880 to 128.424
   * - rx_*
     - 150
     - west
     - M4 (92), M6 (58)
     - y = 92.096 to 124.680
   * - det_data[205:0]
     - 206
     - notch, west inner edge (the gap above the corner), x = 136.228 to
       136.628
     - M4 (bits 117:0), M6 (bits 205:118)
     - y = 129.792 to 141.048
   * - det_data[415:206], det_ready, det_valid
     - 212
     - notch, south inner edge (north edge of the strip), y = 128.965 to
       129.365
     - M5
     - x = 137.040 to 157.320
   * - reg_* except reg_wdata[31:1]
     - 46
     - south
     - M5 (10), M7 (36)
     - x = 131.856 to 141.408
   * - reg_wdata[31:1]
     - 31
     - south
     - M5 (18), M7 (13)
     - x = 1.088 to 2.760
   * - scan_en, scan_mode, scan_in, scan_out
     - 146
     - south
     - M5 (50), M7 (96)
     - x = 2.752 to 147.552
   * - VDD, VSS
     -
     - top face
     - M9 straps
     - over the whole L

The est and rx pins interleave along the west edge. clk lies among them,
and rst_n is the highest west pin, just above the est pins. Only bit 0 of
reg_wdata is read, because bit 0 of CONTROL is the only writable register
bit, and the other 31 pins can be tied. Besides the M9 straps, the supply
pins of the DEF include the ends of the M8 straps and of the M1 and M2
rails at the die edge.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Registers
   * - clk
     - west, M4, y = 126.492 um
     - 1.0 ns in func and bist, 10 ns in shift
     - 5,944 at the top, 5,916 in each engine
   * - reg_clk
     - south, M5, x = 136.668 um
     - 5.0 ns in all modes, asynchronous to clk
     - 51, the register port

The constraints take 30 ps of setup and 8 ps of hold uncertainty on both
clocks and 5% OCV. The spare flops (section Spare cells) have their clock
tied low and are not counted.

Clock structure
~~~~~~~~~~~~~~~

clk drives one root buffer (BUFx16f) 67 um east of the pin, on the
corner's north edge below e0's clock pin. The root feeds three branches:

- The register tree, built by the tree builder for the top's own
  registers and clock gates in the corner, the strip and the channels. It
  starts with its own BUFx16f and a chain of five BUFx4 delay buffers,
  which hold the engines' insertion delay in the part of the tree that
  every top register shares.
- The column trunk, which runs up on M7 between x = 67 and 82 um, over
  the engines' clock pins, with a BUFx12f station in the gap, in ch12 and
  in ch34 (y = 135.3, 347.5 and 559.7 um, about 212 um apart).
- The arm trunk, which runs east on M6 in the strip, 6 um above the arm's
  clock pins, with a BUFx12f station above the pin of e5, e6 and e7
  (x = 215.8, 364.5 and 513.1 um, about 149 um apart).

Each engine's clock pin is reached through a BUFx8 branch buffer about
2 um from it and then through the engine's delay buffers (BUFx4), if
any. The trunk and branch nets carry a non-default rule of plain width at
twice the spacing (0.032 um wires at 0.064 um spacing on M6 and M7), and
the flow keeps them from repair. The register tree was built before the
trunk, with the engines' pins off the net.

The router kept the rule on the trunk's runs and wrote short pin access
pieces at the default width (TAPER in the DEF), and also 2.0 um of the
column trunk's M6 jog in ch34. The column trunk leaves its line between
the stations, to x = 73.6 um over e0, x = 81.6 um over e1 and
x = 72.4 um over e2 and e3, with 36 um of jogs on M6.

Every engine is balanced to the mean clock arrival at the top's
registers. An engine's register arrival is the arrival at its clk pin plus
the insertion delay of its view. At the clock tree stage e3 and e4 came
out 73.8 and 73.7 ps late, so the balance lengthened the root chain from
one buffer to five and padded the six early engines with delay buffers.
On the routed and extracted layout the flow's ECO stage then took one
delay buffer off each of e1, e2, e6 and e7.

Sign-off holds register clock pins to 60 ps of slew at TT, a corner that
the flow does not time. The ECO stage therefore replaces the leaf buffer
of every register clock pin over 63 ps at SS by a BUFx16f, since 63 ps at
SS stands for about 54 ps at TT. In run 23 no clock pin was over that
figure, so no leaf buffer was replaced, and sign-off's worst clock pin
reads 47.7 ps at TT (u_core_reset.u_sync.stage1).

Latency is taken midway between early and late arrival. The SS and FF
figures of clk come from the flow's clock report
(build/qrd/reports/clock_6_final.rpt), made on run 23's final layout with
the same extraction as sign-off. Its mean latency agrees with the clock
arrival of the top's sign-off run within 0.1 ps. The TT figures and those
of reg_clk come from the top's sign-off report
(build/signoff/make/qrd/report.json). At TT that report gives the mean
arrival and the largest offset of a port register, but neither the
spread nor the engines' offsets, so these were not read. The engine's
latency is the clock arrival of each corner in its own sign-off report
(build/signoff/make/qrd_engine/report.json), and its spread the single
figure that the report gives over all its corners.

.. list-table:: Engines' register arrival from the top's register mean
   :header-rows: 1

   * - Engine
     - Delay buffers at the pin
     - SS
     - FF
   * - e0
     - 8
     - +10.1 ps
     - +0.0 ps
   * - e1
     - 3
     - -16.8 ps
     - +2.9 ps
   * - e2
     - 3
     - -14.5 ps
     - +5.0 ps
   * - e3
     - 0
     - -25.8 ps
     - +15.3 ps
   * - e4
     - 0
     - -25.9 ps
     - +15.2 ps
   * - e5
     - 6
     - -3.6 ps
     - +3.3 ps
   * - e6
     - 3
     - -16.7 ps
     - +4.8 ps
   * - e7
     - 1
     - -17.4 ps
     - +15.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - clk, top registers, mean latency from the pin
     - 508.3 ps
     - 375.7 ps
     - 300.0 ps
   * - clk, top registers, spread
     - 57.4 ps (481.8 to 539.2 ps)
     - not read
     - 45.0 ps (277.6 to 322.7 ps)
   * - clk, port registers from the mean
     - -22.7 to +6.7 ps
     - within 21.2 ps
     - -20.3 to +19.3 ps
   * - clk, engine registers from the top's mean
     - -25.9 ps (e4) to +10.1 ps (e0)
     - not read
     - +0.0 ps (e0) to +15.4 ps (e7)
   * - clk, engine alone, mean latency from its pin
     - 196.5 ps
     - 142.2 ps
     - 112.5 ps
   * - clk, engine alone, spread
     - at most 13.0 ps
     - at most 13.0 ps
     - at most 13.0 ps
   * - reg_clk, mean latency from the pin
     - 50.9 ps
     - 37.4 ps
     - 30.2 ps

The port budgets count from the mean clock arrival at the block's
registers, not from the clk pin. The chip's tree must therefore deliver
clk to the pin earlier than to the neighbouring registers by the block's
insertion delay, 508.3 ps at SS, 375.7 ps at TT and 300.0 ps at FF, or
the difference comes out of the budget. The same holds for reg_clk with
its 50.9, 37.4 and 30.2 ps.

The specification (*Sorted QR preprocessor*, section Clock structure)
asks for every engine within 15 ps of the mean at SS and at FF and for a
register skew of at most 40 ps. Release 1.5 misses both, at SS and at
FF. At SS e3 and e4 lie 25.8 and 25.9 ps early and e1, e6 and e7 16.7 to
17.4 ps early, and the top's registers spread 57.4 ps. At FF e3, e4 and
e7 lie 15.2 to 15.4 ps late, and the registers spread 45.0 ps. Sign-off's
clocks, setup and hold checks pass with these offsets.

Resets
~~~~~~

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
     - BIST enable
   * - func
     - 1.0 ns
     - 0
     - 0
     - held at 0 (idle)
   * - bist
     - 1.0 ns
     - 0
     - 0
     - free
   * - shift and capture
     - 10 ns
     - 1
     - 1 to shift, 0 to capture
     - free

scan_mode and scan_en must be tied low in mission mode, because func and
bist are timed with both at 0. In those modes scan_in and scan_out are
timed for hold only.

The BIST enable is the controller's busy register with its two arm copies
(u_bist.busy, west_en and south_en) and each engine's bist_en. It rises
when a run starts and falls when it ends, both at the full clock rate.
func holds the enable at its RTL value 0 at both levels. The top's three
flops have only an inverted output, so the constraints hold each of their
QN pins at 1. bist leaves the enable free at both levels, so its broadcast
and the engines' port registers are timed at 1.0 GHz. On run 23's final
layout the broadcast from west_en and south_en to the engines' bist_en
has 342.4 ps of setup slack at SS (e4) and 84.9 ps of hold slack at FF
(e0).

Scan
~~~~

scan_mode stays at 1 for the whole test. It holds the internal resets
inactive and replaces SRAM read data by the bank's write data, ahead of
both the read register and the compare of the bank's BIST collar, so that
no flop captures the SRAM's unknown output. scan_en drives the test enable
of the clock gates. The chains shift with scan_en at 1 and clk at up to
100 MHz (10 ns). Capture with scan_en at 0 is timed in the same 10 ns
mode, and at-speed capture is not constrained.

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
     - 850 (chain 0), 849 (chains 1 to 6)
     - chains 1 to 6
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

The chain lengths are those of run 23's stitch lists
(build/qrd/scan_chains.csv and build/qrd_engine/scan_chains.csv). The 72
chains hold 53,323 flops. The longest takes 850 shifts, 8.50 us a load at
10 ns. Every stage inverts, because the kit's scan flop has only an
inverted output, so a chain of odd length delivers its pattern inverted.
The spare flops are in no chain.

The project's scan shift check simulates the final netlists of run 23,
the engine alone with its 8 chains and the top with all 72. It shifts a
pattern through every chain and captures once. Both runs passed, with
every bit at its scan output after exactly the chain's length and no
register unknown after the capture.

The hand-off's chain map (doc/chain_map.csv) lists the flops of each
chain in order, with each engine chain as one element of the top's chain
that runs through it. The copy in the repository is run 23's and agrees
with the stitch lists above in every flop and position.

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
sign-off bench of run 23 measured the same 5,138 cycles on the RTL. The
gate-level BIST on the final netlists of run 23 (build/gate_bist) ran
once without a fault and once with a stuck bit in each SRAM in turn.
Every run measured the same 5,137 and 5,138 cycles and read STATUS
0x00000005. BIST_FAIL read 0 without a fault and only the bit of the
faulty SRAM otherwise.

The hand-off's BIST map (doc/bist_map.csv) ties each flag bit to its
SRAM and collar instance. It is unchanged since release 1.1, and run 23
wrote the same file again. Its instances and engine placements agree
with the netlist and DEF of run 23, and its run length (5,137 cycles)
comes from the gate-level run above.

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
pad. The grid has 56 VDD and 56 VSS bumps, and sign-off feeds each net at
504 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - static IR drop of the top, VDD
     - 1.5%
     - 0.65%, 4.55 mV (est.)
   * - static IR drop of the top, VSS
     - 1.5%
     - 0.89%, 6.25 mV (est.)
   * - static IR drop of the engine alone, worse rail (VDD)
     - 0.5%
     - 0.28%, 1.94 mV (est.)
   * - power of the block, sustained workload, func, TT
     -
     - 146.0 mW (est.)
   * - power of one engine, sustained workload, func, TT
     -
     - 16.99 mW (est.)

The drops of the two levels add, so their limits share the 2% per rail of
the specification. On the worse rail (VSS) the two levels together drop
1.15% (0.89% at the top and 0.26% in the engine). The top's drop and power
come from its sign-off run, and the engine's from its own. Each SRAM
counts with the power of its typical-only view plus the 3 mW that the
engine's sign-off configuration adds for it, so its share of the power is
an estimate. In the block's power every engine counts with the 16.99 mW of
its own run, 135.9 mW of the 146.0 mW in all. The drop is measured from
the feed points under the bump pads, so the bumps and the package are not
in it. The worst spot of the top on VDD is a leaf buffer of the register
tree in the corner (clkbuf_leaf_2_clock_delay_net_0, a BUFx12f at
x = 30.2 um, y = 96.9 um), and on VSS a leaf buffer of the register tree
in ch34 (clkbuf_leaf_146_clock_delay_net_0). The routed top of run 11 had
1.6 um straps at a 21.6 um pitch and bumps of one net 50 um apart on a
square grid, and it dropped 2.17% on VDD and 2.79% on VSS, worst inside
e2. The mesh and bump sites above replace that grid.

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

The budgets are those of release 1.0. Release 1.3 changed only the
constraints' modes (section Modes and test), and releases 1.4 and 1.5
changed no constraint. The slack columns are run 23's, from
doc/budgets.csv, and the copy in the repository is that run's.

Sign-off times the top through the engines' views and counts the budgets
from the mean clock arrival at the top's own registers. Flat timing counts
them from the mean over every register, the engines' included, which lay
17 ps earlier at SS on the first layout of release 1.4, so there every clk
input arrives 17 ps earlier against its capturing flops. On that layout
scan_in[1] met hold into the first flop of its chain at the top and
missed it by 4.6 ps in flat timing at SS. The top's ECO stage therefore
repairs the hold of the clk inputs as if they arrived 20 ps before their
budgets (eco_input_hold_margin in flow/qrd/config.tcl). The register
port's inputs and the two resets should keep their budgets, but the skip
list's pattern for scan_in[7] reads [7] as a set of characters, so the
ECO times that port on clk with the margin. This is not mended in
release 1.5. Sign-off times scan_in[7] on reg_clk, with 31.4 ps of hold
at FF.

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
     - 35.2 ps
     - 29.0 ps
   * - rx_valid, rx_data, rx_tone, rx_symbol, rx_slot in, rx_ready out
     - clk
     - 450 ps
     - 4.0 ns
     - 47.2 ps
     - 31.8 ps
   * - det_ready in, det_valid and det_data out
     - clk
     - 400 ps
     - 4.0 ns
     - 217.6 ps
     - 36.0 ps
   * - scan_en, scan_mode, scan_in and scan_out except bit 7
     - clk
     - 400 ps, hold only
     - 4.0 ns
     - 3,994.5 ps (shift)
     - 30.8 ps
   * - reg_req, reg_write, reg_addr, reg_wdata, scan_in[7] in, reg_ack,
       reg_rdata, scan_out[7] out
     - reg_clk
     - 2.0 ns
     - 2.0 ns
     - 2,679.0 ps
     - 12.9 ps
   * - rst_n
     - clk
     - 400 ps, 1.0 ns to the synchronizer
     - not used
     - 514.9 ps
     - no check
   * - reg_rst_n
     - reg_clk
     - 2.0 ns, 5.0 ns to the synchronizer
     - not used
     - 2,934.8 ps
     - no check

The est and rx figures are the same in func and bist. The est figure is
set by the path from est_valid through one hold buffer to the enable of
the anchor intake's first clock gate (u_anchor.u_intake.u_first_gate),
which is also the top's worst setup path in sign-off. The gate is
clocked from higher up the register tree than the registers that it
feeds, so this path has less of the cycle than one into a register.
With 35.2 ps at SS the top meets the project's +20 ps aim (*Sorted QR
preprocessor*, section Implementation margins). The rx figure is set by
the path from rx_valid through two delay cells to the router's vector
register (u_router.vec_symbol[0]). The top's worst output paths are
est_ready, with 202.8 ps of setup slack at SS, and scan_out[7] from the
last flop of chain 7 (u_reg_port.reg_rdata[16]), with 50.7 ps of hold
slack at FF. The reg_clk group's hold figure is that of reg_addr[3] into
the port's request register (u_reg_port.request_addr[3]).

The engine leaves 60% of the period on both sides of each data port to the
top, 600 ps at 1.0 GHz and 6.0 ns in shift. The top must meet that budget
at all eight placements, which flat timing checks. On the final layout of
run 23 flat timing met every mode (build/checks/flat_timing.txt). Its
worst setup slack is 54.9 ps at SS, at the top, on the same path from
est_valid to the anchor intake's first clock gate. Inside the engines it
is 69.9 ps in all eight (g_lane[5].u_lane.partial[0][0][14]). Its worst
hold slack is 5.0 ps at FF, at the top's own registers
(u_anchor.u_matrix.g_row[2].g_column[6].g_part[1].value[4]), which meets
the project's 5 ps margin, and 10.1 ps inside each engine. At SS, where
the inputs missed on the first layout of release 1.4, it is 5.8 ps
(u_anchor.u_packer.held[4]). The engine registers its data ports
inside. res_ready is the exception, since it drives the result register's
enable directly, and it takes the same budget.

.. list-table:: Engine (flow/constraints/qrd_engine.sdc)
   :header-rows: 1

   * - Ports
     - Setup slack, SS
     - Hold slack, FF
   * - rst_n
     - at least 69.2 ps
     - at least 20.7 ps
   * - anc_valid, anc_start, anc_slot, anc_addr, anc_data in, anc_ready out
     - 69.2 ps
     - 18.3 ps
   * - vec_* in, vec_ready out
     - 67.4 ps
     - 21.3 ps
   * - res_ready in, res_valid and res_data out
     - at least 112.7 ps
     - 22.6 ps
   * - bist_en, bist_valid, bist_write, bist_addr, bist_pattern,
       bist_clear in, bist_fail out
     - at least 91.1 ps
     - 20.7 ps
   * - scan_en, scan_mode, scan_in in, scan_out out
     - 3,223.9 ps (shift)
     - 11.8 ps

The engine's scan_in is also timed for setup in func and bist, with
150.8 ps at SS, and its scan_out with 146.3 ps. bist_en is held at 0 in
func and timed in bist, with at least 114.1 ps of setup slack at SS and
24.9 ps of hold slack at FF. The engine's worst setup path in its own
sign-off starts at vec_valid (into u_input.vector_input[98]) with
67.4 ps. Its worst hold path, 10.1 ps at FF, lies inside a lane
(g_lane[2].u_lane.first_multiply), and among the ports scan_in has the
least hold slack, 11.8 ps.

Spare cells
-----------

Both levels carry spare cells, so that the chip can take a late fix in
metal alone. A cluster holds one NAND2x1, NOR2x1, AOI21x1, OAI21x1,
XOR2x1, INVx2, BUFx12f and SDFHx1, all RVT, and one TIELOx1 that ties
every input of the cluster low, the flop's clock, scan enable and scan
input included. The outputs are left open.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells, ties included
     - Where
   * - qrd_engine
     - 36
     - 324
     - a 6 x 6 grid over the standard-cell area, in each of the eight
       placements
   * - qrd
     - 55
     - 495
     - 15 in the corner, 15 in the strip, 5 in each column channel (gap,
       ch01, ch12, ch23, ch34)

Over the whole L that makes 343 clusters and 3,087 cells. Every spare is
fixed in the final layout of its level. In the flow every spare except
the flop is kept from repair (dont-touch). The flop is left free, because
the tree builder stops on a dont-touch flop. With its clock tied and its
output open, the spare flop is no timing endpoint, no sink of the clock
tree and in no scan chain. Instance names give the region and the cluster
(spare_ch12_03_nand2, spare_core_41_buf). The hand-off's spare map
(doc/spare_map.csv) lists every spare with its level, region, cluster,
instance, cell, location, orientation and state, and for a spare in use
its function and nets. In release 1.5 every spare is free. An engine
spare is given in the engine's own coordinates and stands in each of the
eight placements. The map in the repository is run 23's and agrees with
the final DEFs of that run in every instance, cell, position and
orientation.

Release 1.5.1
-------------

Release 1.5.1 mends the gather's latency assertions in rtl/top/gather.sv
(*Design review*, section Release 1.5 against the documents, row G1). A
core reset of three cycles or more that took hold while an engine
offered a lone result, or while the result was in the gather, made the
check fail once the reset had ended, and a simulation with assertions on
stopped. Each check now holds only where the core was out of reset from
the edge before the offer to the check. A chip simulation that reads the
block's RTL should take the new gather.sv. Synthesis does not read the
assertions: the netlists and layouts came out byte-equal to release
1.5's, the maps and budgets too, and the ID reads 0x5152_0105. The chip
team takes nothing else anew.

Release 1.5
-----------

Release 1.5 repairs one defect of release 1.4's router (*Design review*,
section Release 1.4 against the documents, row F1). Once one entry of the
router's two-entry list of complete slots had been cleared in place, the
next completion could push the other, still complete slot out of the
list, and that slot's vectors were dropped. The completing slot now takes
entry 0, and entry 1 keeps whichever earlier entry is still complete. The
specification and the interface did not change, and release 1.5 now does
what they describe.

The engine's RTL is unchanged. Its final layout in run 23 is byte-equal
to release 1.4's, its netlist, LEF, Liberty and SDC in build/handoff are
byte-equal too, and its GDS and SPEF differ only in their dates. The top
was laid out again from the repaired RTL. The outline, the engine
placements, the grid, the clk pin and the detector pins are those of
release 1.4. The pin placer set the other west and south pins afresh, so
rst_n, reg_rst_n and reg_clk have moved, and the est, rx and register
port pins span other stretches of their edges (section Pins). On this
layout the router led two nets of the core reset's tree from ch12 over e1
to ch01 and back, and the top missed setup by 288.9 ps in the flow's
timing before the ECO stage. That stage now repairs misses of up to
300 ps, where it stopped at 50 ps (eco_reach in flow/qrd/config.tcl), and
it ended with 33.2 ps of setup slack. The chip team takes anew from
release 1.4:

- the GDS, final netlist, SPEF, LEF and Liberty of the top, from
  build/handoff, and its SDC, which differs only in the registers that
  the port delays refer to;
- the chain map (section Scan) and the spare map (section Spare cells),
  which follow the new netlist and placement. The chain lengths are
  unchanged, and the top's spares were placed afresh in the same 55
  clusters;
- doc/budgets.csv, whose top slacks come from the new layout. The budgets
  and the engine's slacks are unchanged;
- the ID register, which reads 0x5152_0105.

The engine's views and the BIST map stay as they were. Run 23 checked
release 1.5 in the same way as run 22 checked release 1.4, and section
What was not checked lists what those checks leave out.

Earlier releases
----------------

Release 1.4 repaired a defect of release 1.3's router (*Design review*,
section Release 1.3 against the documents, row E1), where a complete slot
that was sent again from anchor 0 and then cut stopped an engine for
good. It laid out the top again, and its ECO stage began to repair the
hold of the clk inputs with 20 ps of margin (section Port budgets). Its
ID reads 0x5152_0104. Two rules of the interface changed with it
(*Interface*, sections Channel estimates and Resets):

- When a slot number is sent again from anchor 0 and the new copy is cut
  short, the vectors of the slot that the router decides on after the new
  anchor 0 is presented, and the later ones, are dropped and counted. This
  holds also where the earlier copy was complete.
- A request that the register port accepted before rst_n fell never runs
  after the core reset. One accepted in the first clk cycle after the fall
  may run once after the reset or be answered without effect, and a later
  one runs once after the reset. The port's RTL was that of release 1.3,
  whose interface gave the wrong window.

Release 1.3 repaired four defects of release 1.2's RTL and two of its
constraints (*Design review*, section Release 1.2 against the documents)
and laid out both levels again. Its ID reads 0x5152_0103. With it a slot
is announced from beat 0 of its anchor 0, so its first vector may follow
that beat at once, also while est_ready is low. The estimator may run at
most one slot ahead of the vectors, since the acceptance of anchor 0 of
slot n + 2 ends the vectors of slot n. A slot number may be sent again
from anchor 0, and its new anchors replace the old ones (*Interface*,
section Channel estimates). Release 1.2's func views timed the block with
BIST running. From release 1.3 on, func holds the BIST enable at its RTL
value (section Modes and test), bist leaves it free, and the engine's
Liberty, written in bist, carries the setup and hold arcs of bist_en.

What was not checked
--------------------

- Scan was simulated as a shift through every chain and one capture. No
  test patterns were generated and no fault coverage was measured.
- The clock plan of the specification is missed. The engines lie up to
  25.9 ps off the top's mean at SS and 15.4 ps at FF against 15 ps, the
  register skew is 57.4 ps at SS and 45.0 ps at FF against 40 ps, and
  the trunk keeps the plain wire width at twice the spacing, where the
  plan first asked for the kit's wider wire. signoff/pending lists these
  misses as rows of the plan.
- The SRAM has a typical-only view, so its delays carry a 10% derate at SS
  and FF in place of 5%. Every figure on an SRAM path is an estimate, in
  particular the functional paths with the BIST collar in place. Flat
  timing on the final layout of run 23 gives 541.9 ps (est.) of setup
  slack at SS from the read data into the read register (e0 bank 1) and
  165.2 ps (est.) into the SRAM's input pins (e0 bank 1), against the
  50 ps that the specification asks for.
- The kit has no layout for fakeram_256x128, so the GDS of both levels
  carries each SRAM as its abstract only, an empty cell at its place. The
  chip team must merge the SRAM layout. DRC and LVS take the SRAMs as
  their LEF pins and do not see inside them. Simulation uses the
  project's plain-write model of the macro, because the kit's model ORs
  each write into the old word.
- DRC was run on a sample of windows. In run 23 the engine's run checked
  36 of its 140 windows and the top's run 779 of its 3,894.
- The IR drop is static. Dynamic drop and current density were not
  analysed.
- The gate-level BIST and sign-off's simulation of the final netlists ran
  without timing. The bist mode at 1.0 GHz, the BIST enable's broadcast
  included, rests on static timing.
- The testbench measures when the register port takes its first request
  after a core reset, but no run holds that time to the lower bound of
  43 ns that *Interface*, section Resets, gives.
- The clock report and the top's sign-off read each engine through its
  abstract and Liberty views. Only the project's flat timing uses each
  engine's parasitics, in all eight placements.
- Spacing between the detector pins and the detector's own pins and wires
  across the notch edge has not been checked, and neither has DRC across
  the boundary.
