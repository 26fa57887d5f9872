Design review
=============

The plan was reviewed before design work by readers who had no part in
it and worked concrete cases through it: one reading for ordinary
operation, one for limits, errors and mode changes, and one for the
budgets. A second reading of the plan against the requirements added
cases C1 to C4. Every fault below was fixed in the specification before
the RTL was written, and each row names the testbench run or flow run
that must show the fix. Run names are the testbench's ``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Vectors in natural tone order all go to engine 0 first. Its queue
       fills after four, rx_ready falls and engines 1 to 7 idle, so the
       block carries 15.6 M vectors/s against the 91.7 M/s needed.
     - high
     - The rx order is part of the interface: vector n of a symbol goes
       to engine n mod 8, the six extra edge tones last. Other orders
       are accepted at the rate of the engine being fed, as the
       interface states.
     - workload (FIGURE mvectors_per_s at least 92), natural
   * - R2
     - With a merge node's ready registered inside the engine, a node
       fills while the other engine still sees last cycle's ready and
       retires a result into it, so about 1 result in 64 is lost.
       Registered grants instead cost two cycles a level and break the
       latency limit.
     - high
     - A node's ready is its registered empty state combined with a
       same-cycle grant from the inputs' valids, and res_ready drives
       the engine's result register enable directly.
     - latency assertion in the gather, backpressure
   * - R3
     - If a lane synthesizes larger than planned, the nearest-size rule
       picks 3 lanes, which leave 0.3% throughput margin, and one more
       cycle a vector drops the block below the carrier's rate.
     - medium
     - LANES is chosen among counts with at least 10% margin at the
       414-tone engines, measured in cycles per vector, then nearest
       26,000 cells.
     - lane decision record in runs/, per-engine load of workload
   * - R4
     - Four clk chains of 900 flops hold 3,600, but the gather, the
       anchor unit and the port registers already exceed 3,750 flops.
     - high
     - More clk chains at the top, recounted from the first synthesis:
       about 5,900 clk flops give 7 chains on clk and 1 on reg_clk, so
       the top has 72 scan ports.
     - chain-length check in CI, scan shift simulation
   * - R5
     - With a one-bit slot tag, a slot without vectors leaves the next
       slot's vectors reading anchors two slots old, with nothing
       flagged.
     - high
     - 4-bit slot numbers on est and rx, a slot tag on each bank, and a
       vector reads only the bank tagged with its slot.
     - slots
   * - R6
     - A core reset or BIST run in mid-slot empties the banks. The next
       vector of that slot waits for a bank that never fills, and the
       block deadlocks. BIST also overwrites words that queued vectors
       still read.
     - high
     - BIST starts only when the block is idle, else it is refused with
       an error bit. Vectors of a slot that cannot complete are dropped
       and counted, and only vectors of a slot still arriving wait.
     - core_reset, bist_traffic
   * - R7
     - The kit's SRAM model ORs each write into the old word and starts
       at X, so March C- fails in all 16 macros, and old anchors are
       ORed into new ones.
     - high
     - The project's own plain-write model of the macro, with a stuck-bit
       setting in a bench package.
     - bist (clean, then each SRAM alone with exactly its bit,
       FIGURE bist_cycles at most 20,000)
   * - R8
     - reg_req taken straight from the pin acts while reg_rst_n holds
       the port in reset, so a BIST start is written and reg_ack rises
       after the reset ends.
     - medium
     - The request, address and data are captured in reg_clk flops that
       reg_rst_n clears and that load only on an accepted request, and
       those flops cross.
     - reg_reset
   * - R9
     - The drawing had no gaps at the corner while the box and notch
       assumed them, and the det pins had no site near the det register
       because the top has only vertical M7 over the engines.
     - medium
     - 12 um gaps between the corner and e0 and e5, det pins in those
       gaps and along the strip's north edge.
     - floorplan check in CI, global-route overflow of the top
   * - C1
     - The estimator runs one slot ahead while rx pauses. An engine with
       no vector of the running slot queued frees that slot's bank, the
       next slot's anchors overwrite it, and every later vector of the
       running slot for that engine is dropped.
     - high
     - A readable bank is freed only after the newest slot has moved
       past its slot and its own slot's vectors have drained. The newest
       slot moves with a vector of a newer slot at the rx port, or with
       anchor 0 of the slot after next, never with the next slot's.
     - est_ahead
   * - C2
     - A core reset strikes in the middle of a slot's anchors. An engine
       that then receives only its last anchors marks the bank readable,
       and the slot's vectors use stale words. Engines that received
       none hold rx until the next slot.
     - high
     - The top tracks whole slots from anchor 0. Anchors of a slot cut
       short are discarded, a bank becomes readable only after all 245
       words, and every vector of such a slot is dropped and counted.
     - partial_slot
   * - C3
     - A core reset alone returns the clk side's copy of a toggle
       request to 0 while the reg_clk side keeps it at 1, so the last
       register write (a BIST start, say) runs again.
     - high
     - The request crosses as a four-phase level that rests at 0. A
       request that is high at the clk side in the first cycle of its
       reset is stale and is acknowledged without effect once the core
       is up.
     - reg_reset, reg_core_reset
   * - C4
     - Scan capture (scan_mode 1, scan_en 0) is timed in no mode, so the
       SRAM bypass path into the read register is never checked for
       hold.
     - medium
     - The 10 ns scan mode leaves scan_en free at both levels, so that
       shift and capture paths are both timed.
     - shift mode of the sign-off timing

Clock, repeater and spare plan
------------------------------

The planned clock trunk, the repeater stations, the spare cells and the
implementation margins were reviewed before any layout work on them, by
one reader who had no part in them and read only the requirements and
the changed specification. The cases were worked with the kit's wire and
cell figures and small static timing runs of the trunk and the buses.
The specification was changed for every finding before the layout
scripts were run. Findings K3 and K4 ask for RTL changes (a registered
ready, copies of the bus sources), which the frozen RTL does not get, so
their paths are judged in flat timing instead.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Balanced at SS with plain trunk wires, the engines spread by about
       50 ps at FF (e0 +4 ps, e7 +53 ps), because a BUFx4 pad shrinks
       from 34 ps to 17 ps while the far engines' wire delay does not.
     - high
     - The trunk runs on the kit's wide M6 and M7 wire, so its delay is
       mostly that of cells, and FF is checked against the same 15 ps
       window as SS.
     - clock report of the final layout at SS and FF
   * - K2
     - Twice the plain width (0.064 um on M6 and M7) is not a legal
       width in the kit, which allows 0.032, 0.160 and 0.288 um there.
     - high
     - Trunk rule of 0.160 um at 0.072 um spacing, branch rule of the
       plain width at twice the spacing.
     - routing and drc of the top's sign-off
   * - K3
     - e4's ready back to the corner through three stations takes about
       920 ps at SS with OCV and skew, leaving nothing for the ready
       select and the enables.
     - high
     - The RTL is frozen, so the ready bits get stations and are judged
       at the implementation margin in flat timing and the top's
       sign-off; the engines' aim moves from 5 ps early to the mean.
     - flat timing, setup at SS
   * - K4
     - The forward budget left out the source flop, skew and OCV, and a
       merge node's flop driving 212 um of M7 reaches about 510 ps of
       slew.
     - high
     - A station at each node's output, a chained station delay of
       about 160 ps in the budget, and the corner-to-e4 and corner-to-e7
       bits judged in flat timing.
     - flat timing, setup at SS; electrical of the top's sign-off
   * - K5
     - Engines 5 ps early cost hold on 8 x 417 result bits into the
       merge nodes and setup on the long buses into the engines.
     - medium
     - The aim is the mean register arrival.
     - hold buffer count in the layout record; hold at FF
   * - K6
     - The plan did not say how the trunk is kept from the tree builder
       and repair, nor how the registers of the merge nodes far up the
       column are clocked.
     - medium
     - The tree is built first with the engines off the net, the trunk
       is added after it and is dont-touch, and the registers of the
       nodes are on the tree as in a flat block, within 40 ps.
     - skew check of the clock tree stage; clock report
   * - K7
     - The 45,000-cell goal was not derived.
     - medium
     - A table of the cells by class in the specification.
     - cell count by class in the layout record
   * - K8
     - The spares' purpose, their tie cells in the counts, the spare
       flop's treatment in timing and equivalence, grid points on the
       SRAMs and 24 clusters over five channels were left open.
     - medium
     - Purpose, counts with ties, the flop's treatment, moved grid
       points and 5 clusters a channel are stated.
     - equiv, rtl, structure and constrained of both sign-offs; spare map
   * - K9
     - The hold margin, the record's window, capacitance and hold at SS
       were not defined consistently.
     - low
     - Engine hold margin 10 ps, the 2% window defined, capacitance and
       SS hold held at the specification's limits.
     - flat timing; sign-off slack
   * - K10
     - The arm's pitch, the strip's track count and the BIST command,
       flag and reset buses were missing or misstated.
     - low
     - Pitch of 148 um from the built engine, buses on M4 and M6 in the
       strip, and the BIST and reset bits in the station table.
     - station placement in the layout record

RTL change for release 1.1
--------------------------

The frozen RTL of 12aabe4 was changed once for release 1.1, on a finding
of the top's scan shift run. A reader who had no part in it read it with
the release 1.2 plan below, against the specification's Memory BIST and
Scan sections. With scan_mode low the collar compares the SRAM's read
data in the access cycle, and with scan_mode high it compares write data
from flops, so its flag captures no unknown. The reader found no fault.
The compare's timing behind the bypass and the engine's gates in four
states were not part of that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - In scan capture, a collar whose check flop holds 1 compares the
       SRAM's raw read data, which is unknown after a shift, and its fail
       flag captures it. The scan shift run of the release 1.1 layouts
       read an unknown at position 65 of engine 7's chain 1
       (u_store.u_bank1.u_collar.fail). Which collars show it depends on
       the chain contents, and the release 1.0 layouts did not show it.
     - medium
     - The collar compares the bank's read data after the scan bypass
       (6fcc194), which in scan mode is the bank's write data.
     - scan shift of both levels; gate-level BIST; bench, equiv and
       mutants of the engine's sign-off

Release 1.2 ECO plan
--------------------

The metal ECO plan of release 1.2 (specification, section Release 1.2
metal ECO, and the interface) was read before the ECO stage was written,
by a reader who had no part in it and had only the requirements, the plan,
the RTL patch and release 1.1's netlist and maps. The reader evaluated the
named nets' cones and the composed gates against the patched RTL for all
inputs of each cone (2^16 to 2^18), and worked the listed cases through:
a drop, a clear and both in one cycle, a core reset with a drop, reads of
0x01, 0x04, 0x05 and 0x84, a write to 0x04, a read while not armed and a
cycle without taken. All gave the RTL's next state. The three faults
found were in the plan's text and are fixed there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The count of spares by cell said 4 NOR2 and 3 NAND2 where the
       table uses 5 and 2. With one of each in a cluster, a list built
       from the count could not be placed as the table says.
     - low
     - The count reads 5 NOR2 and 2 NAND2.
     - the stage's check that each role finds exactly one free spare of
       its cell in its cluster; sign-off frozen (cells_added 0)
   * - P2
     - The table left two inputs implicit. Taking the inverter _24602_
       (access_addr[2]) for id_middle instead of the flop's QN makes a
       read of 0x00 return the ID and a read of 0x04 return 0. Taking the
       INVx2 copy of drop_seen into status_bit makes STATUS bit 4 read
       !DROP_SEEN.
     - low
     - The table names every input net, with its driver, and the register
       list names each release net.
     - equivalence of the ECO netlist with the patched RTL; the patched
       testbench on the ECO netlist (sign-off gatesim)
   * - P3
     - The plan named the ECO's own targets but not what its [frozen]
       table keeps or which limits apply.
     - low
     - The routing section names release 1.1's final top as the start,
       the kept items and layers, and the top's locked limits.
     - sign-off frozen of the ECO configuration

Risks that the reading could not settle without the layout, and the run
that answers each: the slew of the new register's QN net and of the
release drivers that now reach clusters up to 115 um away (sign-off
electrical), the clock slew of the new leaf sink at TT (sign-off clocks),
and the skew of the output-port registers on the joined leaf, which
clknet_leaf_118 also clocks (make eco-clock-check compares the port
registers' earliest and latest arrival too).

Release 1.2 against the documents
---------------------------------

Release 1.2 was read against the requirements, the interface and the
specification. Four defects of the RTL and two of the constraints were
found, and release 1.3 repairs them. Each RTL row has a testbench run
that fails on release 1.2's RTL and passes on release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A slot's first vectors come while beat 0 of its anchor 0 waits at
       est, or between the two beats. They are dropped, because the slot
       counts as arriving only from beat 1.
     - high
     - A slot is announced from the presentation of beat 0 of its
       anchor 0, and its vectors are held from then on.
     - announce
   * - D2
     - Two slots in a row have anchors and no vectors. The third slot's
       start word finds both banks taken, and est stays closed for good.
     - high
     - Anchor 0 of slot n makes n - 1 the newest slot, which frees the
       banks of n - 2 once its vectors have drained.
     - idle_slots, slots
   * - D3
     - A slot number is sent again from anchor 0 after a cut. Two banks
       carry the same slot, and vectors read the cut copy.
     - high
     - A start word takes the bank that already carries its slot, once
       that slot's vectors have drained.
     - resend
   * - D4
     - A register access raised just after a short core reset is
       accepted before the reg_clk side sees the reset, and is answered
       without effect.
     - high
     - Only a request that is high at the clk side when its reset takes
       hold is stale. Later ones run once after the reset.
     - reg_core_reset
   * - D5
     - The top's func and bist modes hold the BIST state at inverted
       values, since the flops have only QN.
     - medium
     - Each case value follows its pin's polarity, found by query.
     - sign-off timing of func, the hand-off views' check
   * - D6
     - The BIST enable broadcast to the engines is timed at speed in no
       mode.
     - medium
     - bist leaves the enable free at both levels.
     - sign-off timing of bist, flat timing

Release 1.3 against the documents
---------------------------------

Release 1.3 was read against the requirements, the interface and the
specification. One defect of the RTL was found, and release 1.4 repairs
it. Its run fails on release 1.3's RTL and passes on release 1.4's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A complete slot is sent again from anchor 0 and cut. The router
       still counts the slot complete from its first copy, while the
       engines that took the new start word hold a bank that never
       fills, so a vector waits in an engine for good and rx stays
       closed.
     - high
     - The acceptance of anchor 0 ends a slot's completion, and the
       earlier copy's last word is ignored until the dispatch takes the
       new anchor 0. A slot older than the newest is no longer complete
       either. The cut copy's vectors are dropped and counted.
     - resend_cut

Release 1.4 against the documents
---------------------------------

Release 1.4 was read against the requirements, the interface and the
specification. One defect of the RTL was found, and release 1.5 repairs
it. Its run fails on release 1.4's RTL and passes on release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One of two complete slots is sent again, or becomes older than
       the newest slot, and the router clears its entry of the list of
       complete slots in place. The next completion shifts the cleared
       entry over the other, which is still complete and readable, so
       that slot's vectors are dropped.
     - high
     - A completing slot takes entry 0, and entry 1 keeps whichever
       earlier entry is still complete. An assertion holds that a
       completion never finds two other complete slots.
     - resend_kept

Release 1.5 against the documents
---------------------------------

Release 1.5 was read against the requirements, the interface and the
specification. One defect was found, in the RTL's own checks, which
synthesis does not read. Its run fails on release 1.5's RTL and passes
on the repaired RTL, and both give the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A legal core reset takes hold while a lone result is offered or in
       the gather. The reset empties the tree and the result is lost, as
       the interface allows, but the gather's latency check looks back
       two to four edges and was disabled only at its own edge, so it
       fails once the reset has ended and a simulation with assertions
       stops.
     - medium
     - Each form of the check asks in its antecedent for the core out of
       reset from the edge before the offer, where the engines take
       their copy of the reset, to the check. With no reset in that
       window the check is as before.
     - reset_offer, ``make reset-offer``
