Closure of the top
==================

Run 11 left the top with five setup misses at SS, 26 pins over the slew
limit, a static drop of 2.17% on VDD and 2.79% on VSS, two DRC rules broken
and stale constraint and levels results. We took each class to its cause,
changed the flow and rebuilt the top from its floorplan on the engine of
this session. The figures below come from the top's full sign-off run on
that layout, which ends ``SIGNOFF OPEN qrd (not signed off): 29 passed;
open: electrical`` (``signoff run -j 12 signoff/qrd.toml --out
build/signoff/qrd_final``), from the engine's full run
(build/signoff/qrd_engine) and from the project's checks on the same
netlists. RTL is that of 12aabe4, the flow that of 0830759 and the
commits after it.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 11
     - This run
   * - setup slack, func and bist at SS
     - -11.7 ps, 5 endpoints
     - +32.1 ps, no endpoint misses
   * - hold slack, every mode at FF
     - +2.6 ps
     - +2.5 ps
   * - pins over the 320 ps slew limit at SS
     - 26 (worst 566 ps)
     - 2 (375 ps and 337 ps)
   * - static IR drop, VDD and VSS
     - 2.17%, 2.79%
     - 0.69%, 0.94%
   * - DRC, M4.S.2 and M6.W.2 markers
     - 90, 525
     - none (drc passes)
   * - exceptions, excepted endpoints
     - 21, 570 (earlier shift-mode form)
     - 19, 672
   * - engines' registers from the top's mean at SS
     - +1.7 to +29.4 ps
     - -20.1 to +6.6 ps
   * - flat timing, worst setup at SS
     - -9.9 ps
     - +30.4 ps, hold +2.5 ps at FF

Extraction
----------

Run 13 found the cause of the gap between the flow and sign-off. The flow
extracted the top with the router's own extractor, which spreads the
coupling of a long straight wire along it. Sign-off extracts with OpenROAD,
which puts a straight wire's coupling at its far end, and so read the
repeater wires over the engines up to 1.8 times as slow on M7. The vias
were not the cause: the kit's setRC.tcl already gives them sign-off's
resistances.

The top is now extracted by OpenROAD with flow/checks/extract.tcl in the
ECO and final stages (``signoff_extraction`` in flow/qrd/config.tcl), and
its global-route and placement estimates take M7 at 1.5 times the kit's
resistance. The engine keeps the router's extraction, since its wires are
short and its own sign-off passes. On the routed top the flow read +24.3 ps
before the ECO, and sign-off read +32.1 ps, no endpoint misses on the final layout.

Clock tree
----------

The engines' registers are clocked at the latency of the engine's clock pin
plus the insertion delay of its view, about 187 ps at SS. Two faults put
them 14.5 to 35 ps late in run 08:

- The balance at the tree only added delay at an engine's pin when the
  engine was early. When it was late nothing happened, and the tree stage
  already left e6 at +15 ps.
- The balance ran on placement estimates. Once routed, the top's registers
  came out 34 ps earlier than estimated, while the engines' pins moved by
  2 ps, so every engine ended late.

The balance is now two-sided (balance_block_clocks in
flow/scripts/common.tcl). When an engine is more than 12 ps past the aim
of 5 ps early, the chain of delay buffers ahead of the top's registers
grows by one. An engine more than 9 ps early gets a buffer at its pin, if
one buffer's measured delay keeps it within the aim. It runs at the tree
and again on the global route. We also tried it in the ECO on the extracted
layout, with buffers added to the routed tree: that left 5,551 router
violations and a setup miss of 475 ps, so the ECO only reports the offsets.

.. list-table:: Clock latency of the final layout (flow's clock report, OpenROAD extraction)
   :header-rows: 1

   * - Placement
     - SS, from the top's mean
     - FF, from the top's mean
   * - top registers (mean, spread)
     - 516.9 ps, 40.2 ps
     - 305.7 ps, 39.2 ps
   * - port registers
     - -12.2 to +20.7 ps
     - -16.0 to +18.4 ps
   * - e0
     - -8.6 ps
     - -3.8 ps
   * - e1, e2, e3, e4
     - +2.4 to +3.3 ps
     - +17.5 to +18.1 ps
   * - e5
     - +6.6 ps
     - +16.4 ps
   * - e6
     - -20.1 ps
     - +14.4 ps
   * - e7
     - -3.1 ps
     - +21.7 ps

At SS all eight engines lie within 27 ps of each other and within 16 ps of
the aim. At FF they are later, because the pin buffers and the top's delay
chain scale differently from the engine's own tree. The top's registers now
spread over 40 ps against 26 ps in run 10, since the chain grew by one
buffer and the tree was rebuilt behind it.

Setup and slew
--------------

With sign-off's extraction in the flow the five paths of run 11 were seen
and repaired at the tree and on the global route, and none reached the
ECO. The ECO now repairs setup or hold only where they miss. A setup
repair of a layout that met setup, run on global-route estimates, turned
+24.3 ps into -375 ps once the touched nets were routed again. The setup repair
also keeps every repeater, as the earlier stages do: a repair that removed
them left a wire of 380 um behind a BUFx2 and lost 70 ps.

Slew is mended in the ECO on the extraction. Every driver of a failing
net becomes a BUFx12f of its threshold (12 nets), and a net whose driver
is already that buffer gets a repeater station, a BUFx12f in the column
channel nearest the middle of its span (2 nets). Repeaters are placed at
most 100 um apart at the tree stage, under one engine and a channel.
Running repair_design with that bound again on the global route buffered
12,788 nets over the engines and lost 420 ps, so it was taken out.

Two pins stay over the limit at SS. rebuffer31703/A (375 ps) ends a span
of 100 um from channel ch01 down to the gap above the corner, which the
router took round a detour of 351 um, and no channel lies between its ends
for a station. max_length39832/A (337 ps) ends a span of one engine, from
ch12 to ch01, which the router took round 237 um. Both nets run along the
column's east edge, where the column's wires crowd M7, and both drivers are
already BUFx12f. They stay in signoff/pending. No pin exceeds its capacitance
limit, and neither Liberty nor the constraints limit fanout, which the
electrical check notes.

Power grid and IR drop
----------------------

The VSS bumps of run 11 stood on a grid offset by half a pitch, so each
bump row over the 136 um column got three VDD bumps and only two VSS bumps,
and the mesh of 1.6 um straps every 21.6 um carried the current to the
engines' M7 pins. We changed both:

- VDD and VSS alternate on a square grid of sites 35 um apart, 56 bumps of
  each net, so that every row and column over the L feeds both nets alike.
  Bumps of one net stand 49.5 um apart along the diagonals.
- M8 and M9 carry 1.8 um straps at 6 um per VDD and VSS pair, under the
  2 um width limit and above the 1 um spacing rule. No signal uses these
  layers.
- Every M8 strap that crosses an engine lands on each of its M7 straps of
  the same net.

Sign-off reads 0.69% on VDD and 0.94% on VSS against 1.5%, with the engine's own 0.28% on top, so
the split of the targets (engine 0.5%, top 1.5%) holds. The worst spots are
clock buffers in the channels between engines, where the cells hang on M5
straps. runs/qrd_ir.png shows the drop of both nets with the worst spot of
each marked (``make ir-picture``).

A first grid with stacks from M5 to M8 at every crossing put an M7 pad
every 3 um across the channels, and the detailed router left 585 shorts
on M7 there. Only the stacks on every fourth pair of M5 straps are kept,
which reaches M8 every 21.6 um as the old grid did.

DRC
---

M4.S.2 (90 markers at x = 119.3 um in every engine). The two shapes of a
marker are the router's M4 wire onto an east SRAM signal pin, which ends
at 119.276 um, and the M4 enclosure of a via from the engine's SRAM grid
at 119.303 um. The via sits at the end of an SRAM supply pin, which begins
24 nm from the signal pins. The engine's own DRC run missed it because the
deck ran on 36 of the engine's 140 windows. The engine's grid script now
takes out the SRAM grid's vias within 48 nm of the signal pins' edge (109
vias an engine); each supply pin keeps its vias to the other M5 stripes.

M6.W.2 (525 markers along y = 110 um). The stacks from the top's M5 straps
to M8 had 20 rows of cuts, so their M6 pads were 1.574 um tall, against
M6's 640 nm. The stacks now have at most three rows, and their M6 pads are
214 nm. A stack where an M8 strap grazes the end of an M5 strap had M6 and
M7 pads below the 44 nm minimum width; those 7 stacks are taken out whole.

The top's whole run passes drc on the final GDS, with neither rule among
its markers. Like run 11's, the deck ran on 766 of the die's 3,828
windows, so the rest of the die was not checked, and 277,470 markers lie in
16 rules that the kit's own blocks break too, which the check does not
judge.

Constraints
-----------

The top was rebuilt with the committed shift-mode form, which bounds
scan_en's paths into the reg_clk registers at the shift period. The
constrained, exceptions and sdc checks pass on the layout. Sign-off counts
19 exceptions over the three modes and 672 excepted endpoints.

.. list-table:: Exceptions of flow/constraints/qrd.sdc
   :header-rows: 1

   * - Group
     - Modes
     - Reason
   * - rst_n and reg_rst_n: a maximum delay of one period of their clock
       without clock latency, and no hold check
     - all
     - asynchronous reset pins, each read only by a two-stage synchronizer
       of its own domain
   * - reg_clk to the register port's clk-side request synchronizer and
       captured access, clk to the reg_clk-side synchronizers and read
       data: 1 ns maximum delay without clock latency, no hold check
     - all
     - four-phase request and acknowledge levels through two-stage
       synchronizers, with data that the levels qualify and that stay
       still while they cross
   * - scan_in setup and scan_out setup not timed
     - func, bist
     - scan_en is held at 0 by case analysis, so no register takes its SI
       input and the tester samples no scan output; hold stays timed
   * - scan_en to the reg_clk registers: maximum delay of the 10 ns shift
       period without clock latency, no hold check
     - shift, once scan is in
     - scan_en is timed on clk and also reaches the reg_clk chain, a
       crossing between asynchronous clocks

The only exceptions within one clock are the scan port setup paths in func
and bist. Their proof is structural: the chain map (doc/chain_map.csv),
traced through the final netlists, shows every scan_in port reaching only
the SI pin of its chain's first flop, through buffers, or an engine's
scan_in port. The SDC holds scan_en at 0 in both modes, so that SI pin is
never selected, and the scan outputs carry the chains' last flops, which
only the tester reads, in shift mode.

Levels, mutants and coverage
----------------------------

make signoff now gives each run of the engine and the top its own folder
under build/signoff/make, and the top's levels check reads the engine
report of that same run (``-D engine_report=...``). A copy of the engine
report with its verdict set to FAIL made the levels check fail. The four
surviving mutants are argued in run 12. Coverage was rerun with the final
testbench: lines 98.8% and branches 97.8% in the engine, 99.5% and 98.8% at the top.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 engine chains and 72 top chains, final netlists
     - pass; crossed chains fail as they must
   * - gate-level BIST, final netlists, 17 cases
     - pass: no fault gives BIST_FAIL 0, a fault in SRAM m sets bit m
       alone; a wrong expected bit fails as it must
   * - four-state reset check
     - pass; the copy without the busy reset fails as it must
   * - flat timing, eight placements
     - +30.4 ps, hold +2.5 ps at FF
   * - targets
     - 11 met: utilization 52.0%, channels 11.75 to 11.88 um, SLVT 2.9%,
       16.6% and 5.3%, SRAM path +192.4 ps, chains at most 740 and 844,
       latency 2 to 4 cycles, IR 0.97% on VDD and 1.22% on VSS in all; the
       broken copy misses as it must

Not checked
-----------

- The balance of the engines' clocks is not repeated on the extracted
  layout; the ECO reports the offsets only.
- The top's sign-off ran once on the final layout, and make signoff was
  not run from a clean checkout: each stage was rebuilt from the one that
  changed, the engine's run and the top's run are separate invocations, and
  the project's checks ran on the same builds afterwards.
- Two slew pins remain open (above). A second detour of the router, not a
  longer span, is their cause, and no reroute of those two nets was tried.
- The register spread of the top's tree grew from 26 ps to 40 ps with the
  longer delay chain. The clocks check passes, and the port registers stay
  within 21 ps of the mean.
