First placement of qrd
======================

We placed the top from its first synthesized netlist (23,193 cells) around
the views of the placed engine, then timed it at the slow corner with ideal
clocks and placement parasitics.

The committed flow stops at the scan stitch::

   FLOW ERROR: 5886 registers on clk need 7 chains of at most 900, the plan has 6

The top's clk domain holds 5,886 flops and reg_clk 51, so six clk chains
would hold 981 each. The RTL declares seven top chains (scan_in[6:0]), one of
them for reg_clk. Seven clk chains of 841 and the reg_clk chain need 72 scan
ports, or the clk flops must come down to 5,400. The figures below come from
a scratch copy of the flow with the chain limit raised to 1,000, so that the
rest of the flow could be judged.

Causes and fixes
----------------

The first runs missed by up to 5 ns. Four faults of the flow were behind it,
each found in the worst paths and in the displacement of the legalizer.

- The scan swap replaced each flop by a new instance, and the new flops left
  the fences of the merge nodes. P34's registers landed in ch01. The swap now
  puts each scan flop into its predecessor's group.
- The fences held only the node registers, which are the only cells that keep
  their names. The legalizer keeps other cells out of a fence, so the node
  multiplexers were pushed into the next channel, 100 um away. A fence now
  also takes every gate whose loads all lie inside it.
- Repair buffers on a fenced driver joined the fence, and the legalizer pulled
  buffers meant for the P34 to corner wire back into ch34, up to 415 um. The
  fences now steer global placement only and are removed after it.
- The kit's single wire estimate (32 ohm/um) made the long wires between the
  column and the corner look three times slower than on M6 and M7. The top
  now estimates signal wires from the average of M4 to M7, and repair puts a
  repeater at least every 150 um.

Two more misses came from the scan chains, whose links and ends are timed at
speed in func mode, because the scan flops' SI check does not depend on SE.
Chains cut from strips along x joined ch34 to the strip in one link (-966 ps),
so the chains now follow one path that snakes through 10 um columns and is
cut into equal parts. scan_in[6] and scan_out[6] now count from reg_clk, since
they carry the reg_clk chain. BIST mode frees paths that func holds still
(P67 valid to the BIST fail flags, -119 ps), so repair now runs in bist too.

.. list-table::
   :header-rows: 1

   * - Run
     - func WNS
     - func TNS
     - bist WNS
   * - flops out of their fences
     - -2,330 ps
     - -522 ns
     -
   * - fences kept, registers only
     - -5,013 ps
     - -1,964 ns
     -
   * - fences with their gates, chains by strip
     - -1,883 ps
     - -69.3 ns
     -
   * - M4 to M7 wire estimate, repeaters every 150 um
     - -966 ps
     - -12.6 ns
     -
   * - fences removed after global placement, snaking chains
     - -22.8 ps
     - -74 ps
     - -119 ps
   * - repair in bist too, reg_clk chain ports on reg_clk
     - -6.0 ps
     - -6.0 ps
     - -6.0 ps

The first five rows ran on a netlist synthesized by hand from the RTL of that
hour (23,003 cells), the last on the flow's own synthesis.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - bist
   * - setup WNS
     - -6.0 ps
     - -6.0 ps
   * - setup TNS
     - -6.0 ps
     - -6.0 ps
   * - hold, worst
     - +29.2 ps
     - +29.2 ps

One path misses, from the last flop of e4's chain 3 to scan_out[43] on the
corner's south edge, 570 um away::

   199.2  199.2 v g_engine[4].u_engine/scan_out[3] (qrd_engine)
   ...
   576.0   data arrival time
   570.0   data required time
    -6.0   slack (VIOLATED)

The engine chains pass straight through the top to pins on the south edge,
and at 1 GHz the 40% output budget leaves 370 ps for the wire from the top of
the column. The next paths are e4's other scan ports (+8.5 ps, +15.7 ps) and
the anchor unit's norms into the column order register (+23.3 ps).

The merge nodes ended in their places: P34 and P12 in their channels, P5 and
P67 in the strip and the final node at the corner's northeast. The placed
top has 44,737 cells and 6,734 um2, 10.7% of them in SLVT, and the
legalizer moved no cell more than 54 um. Floorplan took 2 s, swap 0 s, grid
2 s, global placement 29 s, stitch 1 s and detailed placement 21 s. The early
sign-off run on the scratch DEF passed lock, placement, constrained,
exceptions and sdc.

Not checked
-----------

- The committed flow does not reach placement until the chain count is
  settled.
- The engines are timed by views of the placed engine with ideal clocks,
  so neither clock latency nor flat timing across both levels is in these
  figures.
- No global route: the channels' and the strip's capacity for the buses is
  not measured.

Committed flow with 72 scan ports
---------------------------------

The RTL then took an eighth top chain (scan_in[7] on reg_clk, the engines
from scan_in[8] on), and the committed flow ran from synthesis to placement
with the chain plan of 7 clk chains and 1 reg_clk chain. The target check
passed::

   qrd: chains 0:841, 1:841, 2:841, 3:841, 4:841, 5:841, 6:840, 7:51
   qrd: die 579.4 x 659.9 um, 147129 um2
   qrd: notch 443.4 x 530.4 um
   qrd: channels 11.7, 11.9, 11.9, 11.9, 11.9, 11.9, 11.8, 11.8 um
   qrd: targets met

Placed timing at SS with ideal clocks was -7.5 ps in func and in bist (TNS
-7.5 ps, one endpoint), and hold +29.2 ps. The worst path is still e4's last
scan flop to scan_out[43] on the south edge, about 570 um away, which the
40% output budget of the scan pins in func mode leaves about 370 ps for. It
lies within the 50 ps allowed at placement. The clock tree and flat timing
across both levels are not run yet.
