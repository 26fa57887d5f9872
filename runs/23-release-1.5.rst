Release 1.5 repair
==================

Release 1.4 was read against the requirements, the interface and the
specification. Sending one of two complete slots again, or making a
copy older than the newest slot before a third slot completed, dropped
the vectors of the other complete slot. We repaired the router in
rtl/top/, raised the ID to 0x5152_0105 and laid out the top again. The
engine's RTL is unchanged, and the clean build rebuilt it as well.

Defect and repair
-----------------

The router keeps a list of two complete slots. Release 1.4 cleared an
entry in place when its slot's anchor 0 was accepted again or when the
slot became older than the newest slot, but a later completion still
shifted entry 0 into entry 1. With entry 0 cleared and entry 1 still
complete, the shift overwrote entry 1: that slot lost its completion
while its banks stayed readable in every engine, and its later vectors
were dropped and counted. Release 1.3 never cleared an entry, so its
shift could not lose one.

The completing slot now takes entry 0, and entry 1 takes the entry that
is still complete, entry 0 before entry 1. Every way in which an entry
stops being complete (anchor 0 accepted again, older than the newest
slot, a flush) therefore clears that entry alone. The engines' two banks
hold no third readable slot, so a completion never finds two other
complete entries; the assertion third_complete in
rtl/top/vector_router.sv states it, and it fired in the bench on a
router copy that keeps entries of slots older than the newest
(``+test=slots +then=idle_slots``).

Test
----

Run resend_kept, the second part of the reg_reset entry at both levels,
follows the two cases of the defect. Vector n of a symbol has tone
6 + 408 (n mod 8) + n div 8. Slot 3 comes with 40 vectors, then slot 4,
slot 4 again once the first copy has completed, and 64 vectors of slot
3 1,500 cycles after the copy's last anchor. Then slots 8 and 9 with 40
vectors of slot 8, slot 8 again, 64 vectors of slot 9 (which make it the
newest), slot 10 with no vectors, and 64 vectors of slot 9 1,500 cycles
after slot 10's last anchor. Every vector must give its result, and
DROPPED must stay 0.

.. list-table::
   :header-rows: 1

   * - Part
     - On release 1.4's RTL
     - On release 1.5's RTL
   * - slot 3 after slot 4 was sent again
     - ``64 results missing``, DROPPED 0x40
     - 64 results
   * - slot 9 after slot 10 (the part run alone)
     - ``64 results missing``, DROPPED 0x40
     - 64 results

Release 1.4's router fails each part, the second also when it runs
alone. The narrower trial of the defect's report, release 1.4's router
keeping entry 1 on a completion when entry 0 is no longer complete,
passes resend_kept and resend_cut (simulator, seed 1).

Layout
------

The first clean build of the repaired RTL (commit 7656bc9) routed the
top with setup at +31.5 ps on the global route's estimate. The detailed
router, clearing the one gcell edge over that the global route leaves at
(67.3, 352.8) um at the top edge of channel ch12 (the same edge as in
run 22), led two nets of the core reset's tree from ch12 over engine 1 to
channel ch01 and back:

.. code-block:: text

   net28692  INVx3 driver at (121, 345) um, loads at (40, 345) um: 281 um of wire, 68.8 fF, 401 ps slew at SS
   net19832  BUFx3 driver at (40, 343) um, load at (114, 343) um:  267 um of wire, 67.7 fF, 390 ps slew at SS
   before the ECO: setup -288.9 ps, hold -19.5 ps, 14 pins over slew or capacitance
   misses beyond the ECO's reach of 50 ps: no repair

u_gather.u_p12.out_valid missed setup by 288.9 ps through both, and
every other endpoint met setup. That run was stopped during the top's
sign-off. The ECO's reach (flow/qrd/config.tcl),
which sends a larger miss back to the earlier stages, stopped its driver
and station repair, which was written for wires that the router leads
round the engines, and no earlier stage sees these detours. The reach is
now 300 ps (commit afe2565). On the same routed database the ECO then
made the drivers of 10 nets stronger, put a station 127 um along the
267 um wire, resized 13 cells for setup and put in 302 hold buffers:

.. code-block:: text

   after the ECO: setup 33.2 ps, hold 5.1 ps, 0 pins over slew or capacitance, 0 clock leaves over the clock slew aim, 0 router violations

Run 23
------

One ``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` in
a fresh clone of afe2565 beside the lock, with build/ empty, took 104
minutes. The engine's 6_final.def came out byte-equal to runs 21 and 22,
and the top's to the one laid out from afe2565 in the working tree.

.. code-block:: text

   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture
   RESET_X PASS
   flat timing: PASS
   targets: 13 met, 0 missed, 0 not measured

In the same clone, ``make handoff`` wrote and checked 35 of 35 views,
``make handoff-broken`` failed on the lost det_valid slacks as it must,
and ``make bist-map`` ran the gate-level BIST of all 16 SRAMs, 17 of 17
cases in 5,137 cycles a run. ``make spare-map``, ``make ir-picture``, the
picture targets and ``make qrd-clock-report`` ran there as well, and
then ``signoff run -j 6 --release`` on each level, which ended in
SIGNOFF PASS with 29 checks at the engine and 30 at the top, the record
check included, every recorded figure equal to runs/signoff.csv. CI runs
(``bash .ci/run`` with an empty HOME) in fresh clones of 7656bc9 and of
338893a, the integration notes' commit, each ended with "7 passed, 0
failed".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (22)
     - Release 1.5 (23)
   * - top setup at SS, hold at FF
     - +23.4 ps, +5.1 ps
     - +35.2 ps, +5.0 ps
   * - top worst setup path
     - rx_valid to u_router.vec_symbol[1]
     - est_valid to u_anchor.u_intake.u_first_gate.u_icg/ENA
   * - flat timing, worst of all places, setup at SS, hold at FF
     - +36.1 ps, +5.1 ps
     - +54.9 ps, +5.0 ps
   * - hold buffers in the top
     - 1,502
     - 1,243
   * - BIST broadcast to bist_en, setup at SS, hold at FF
     - +378.2 ps (e7), +62.8 ps (e5)
     - +342.4 ps (e4), +84.9 ps (e0)
   * - top worst slew pin at SS
     - 281.1 ps
     - 288 ps
   * - power, func, TT
     - 145.95 mW
     - 146.00 mW
   * - IR drop, VDD and VSS in all
     - 0.933%, 1.281%
     - 0.927%, 1.153%
   * - top cells as placed, taps included, spares aside
     - 37,858
     - 38,061
   * - engines from the top's register mean, SS and FF
     - -26.3 to +6.7 ps, -9.1 to +17.6 ps
     - -25.9 to +10.1 ps, +0.0 to +15.4 ps
   * - top register skew, SS and FF
     - 63.1 ps, 34.1 ps
     - 57.4 ps, 45.0 ps

The release 1.5 figures of the BIST broadcast come from the flow's timing
of the final top in bist, one session at SS and one at FF, run after the
clean build on the same layout.

Not done or not checked:

- The plan's clock window and the register skew stay missed
  (signoff/pending).
- The ECO's skip list of the input hold margin still misses scan_in[7]
  (README, section Status). Sign-off finds 31.4 ps of hold on it at FF.
- flow/flow.mk does not list flow/qrd/config.tcl among the inputs of the
  global route, route and ECO stages, which read it. The preview build
  of afe2565 therefore kept an ECO database made by a trial of the same
  ECO with a reach of 400 ps; the clean run redid every stage, and its
  top came out byte-equal to that preview.
- The testbench's runs took 58 s at the engine and 63 s at the top, on a
  loaded machine, over sign-off's 40 s guide.
- The DRC deck ran on one draw of windows at each level (36 of 140 at
  the engine, 779 of 3,894 at the top).
- No run checks the register port's start after a core reset against its
  lower bound (as in run 22).
