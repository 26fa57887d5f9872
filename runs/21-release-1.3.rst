Release 1.3 repair
==================

Release 1.2 was read against the requirements, the interface and the
specification, and four defects of the RTL and two of the constraints
came out. We repaired all of them in rtl/ and flow/constraints/, folded
release 1.2's RTL change (the DROP_SEEN bit and the ID register) into
rtl/, raised the ID to 0x5152_0103 and laid out both levels again from
the repaired RTL. The metal ECO of release 1.2 is no longer built.

Defects and repairs
-------------------

Slot announced before its anchor 0 is accepted
   A slot became arriving only when beat 1 of its anchor 0 was accepted,
   and the router dropped every vector of a slot that was neither
   complete nor arriving. While beat 0 of slot n's anchor 0 waited with
   est_ready low behind the last anchors of a slot without vectors, 85
   of 100 vectors of slot n were dropped, and a vector taken between the
   two beats of anchor 0 was dropped when beat 1 came late. The intake
   now announces a slot from the cycle beat 0 of its anchor 0 is
   presented until its beat 1 is accepted, and the router holds its
   vectors from then on (rtl/top/anchor_intake.sv,
   rtl/top/vector_router.sv).

Two slots without vectors
   A readable bank was freed only after a vector of a newer slot had been
   taken. With slots a and b sending anchors and no vectors, b's start
   word found both banks taken (the running slot and a) and est stayed
   closed for good. The acceptance of anchor 0 of slot n now makes n - 1
   the newest slot when it is newer, so the vectors of n - 2 end there
   and its banks are freed once its queued vectors are done. The router
   moves the newest slot only with its engine bus empty, as it does for a
   vector, so no forwarded vector loses its bank. Review row C1 (the
   estimator one slot ahead while rx pauses) is kept: anchor 0 of the
   next slot frees nothing of the running one.

Slot number sent again
   A start word of slot v took the empty bank and left a readable bank
   that already carried v, so two banks shared a tag and a vector read
   bank 0, which held the cut copy. A start word of a slot that a bank
   already carries now takes that bank, once no vector of the slot is
   queued or in the lanes (rtl/engine/anchor_store.sv). The router holds
   the vectors of a slot that is arriving again even where its earlier
   copy is complete.

Register port after a short core reset
   The reg_clk side learns of a core reset only through the synchronized
   core state, up to about 13 ns after rst_n falls. A request that it
   accepted in that time reached the clk side in reset or in its hold-off
   and was answered without effect, with read data 0, also when the host
   raised it after rst_n had risen again. The request synchronizer now
   has no reset, and the clk side marks as stale only a request that is
   high in the first cycle of its reset. A stale request is answered
   without effect; any other request is executed once after the reset.

Case values of the BIST state
   The top's func and bist modes set 0 and 1 on the QN pins of busy,
   west_en and south_en, the inverse of the RTL values. func now reads
   each pin's name and holds QN at 1, and bist leaves the three free.

BIST enable timed at speed
   bist_en rises and falls at the full clock rate when a run starts and
   ends, and it was held in both at-speed modes at both levels. It is now
   free in bist at both levels and in flat timing, and the engine's timing
   views carry its arcs.

Tests
-----

Each RTL repair has a run of its own in the testbench, written from the
interface and specification by someone other than the RTL's author, and
each fails on release 1.2's RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - On release 1.2's RTL
     - On release 1.3's RTL
   * - announce
     - ``slot 4: 86 vectors taken at rx by the last anchor of their slot,
       expected 1 held``, DROPPED reads 0x55
     - 1 of 100 vectors taken, held and delivered, no drop
   * - idle_slots
     - ``est stuck: beat 0 of anchor 2 of slot 10 waits 5000 cycles with
       est_ready low``
     - 300 results of slot 11, no drop
   * - resend
     - ``engine 0 vector 1 (tone 0 symbol 3 slot 7) result differs``, and
       tone 578 in engine 1
     - results from the resent anchors, one drop at the cut
   * - reg_core_reset
     - ``STATUS reads 00000000, expected 00000001`` (try 0, read raised
       0.9 ns after rst_n rose from 3 cycles low)
     - 120 tries pass; the port is up 43.3 to 48.0 ns after rst_n rises,
       and reg_ack falls within 17.1 ns after rst_n falls

The new rule of the newest slot changed two runs: slots and est_ahead
sent vectors of slot m after anchor 0 of slot m + 2, and they now hold
those anchors back until the vectors are in, and send eight and four late
vectors that must be dropped. est_ahead keeps review row C1, the
estimator one slot ahead while rx pauses. The register port's rule changed
reg_reset and core_reset, whose requests were taken 2 to 3 ns after rst_n
fell because the previous access's acknowledge was still returning; both
now wait for an idle port, so that their requests are taken before the
reset, and keep their checks. Sign-off allows twelve runs, so four runs
are second parts of others (``+then=``). A copy of reg_port that never
marks a request stale fails reg_reset and reg_core_reset, and a copy
without the 32-cycle hold-off fails reg_core_reset. A copy that accepts
without seeing the core up passes reg_core_reset, since the clk side
still holds the access until the core is up; no run checks a lower bound
of the port's start.

Run 21
------

One ``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` in
a fresh clone of f9cce1c beside the lock, with build/ empty, took 106
minutes. The engine took 70 s from synthesis to GDS and the top 835 s.

.. code-block:: text

   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture
   RESET_X PASS
   flat timing: PASS
   targets: 13 met, 0 missed, 0 not measured

In the same clone afterwards, at df2ae08, ``make handoff`` passed 35 of
35 views, ``make handoff-broken`` failed its three broken copies as it
must, and ``make gate-bist`` passed 17 of 17 cases (5,137 busy cycles).
``signoff run --release`` on the same layouts ended in SIGNOFF PASS with
29 checks at the engine and 30 at the top, the record check comparing 17
and 18 figures with runs/signoff.csv.
Three hand-off scripts had to be mended first (08ad1d2, 15dc527,
df2ae08): the budgets did not read the modes of an included configuration
file, the view check did not expect the spare map's function column, and
the broken-copy check wrote its budgets through a hard link over
build/handoff/budgets.csv.

The top's ECO stage found setup at 10.6 ps, hold at -1.2 ps and 19 pins
over slew, and left hold at 5.1 ps with no pin over slew. Setup is
repaired there only where it is missed, so the top ends at +15.1 ps at
sign-off, under the +20 ps aim. The worst path runs from
u_anchor.u_cordic.read_x[5] to u_anchor.u_norms.square_bits[28]; its
launching clock passes the CORDIC read gate one leaf deeper than the
capturing one and arrives 98 ps later.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (20d)
     - Release 1.3 (21)
   * - top setup at SS, hold at FF
     - +40.0 ps, +5.2 ps
     - +15.1 ps, +5.1 ps
   * - engine setup at SS, hold at FF
     - +48.6 ps, +8.8 ps (19g)
     - +67.4 ps, +10.1 ps
   * - BIST broadcast to bist_en, setup at SS, hold at FF
     - not timed at speed
     - +240.4 ps (e4), +101.0 ps (e0)
   * - top cells as placed, taps included, spares aside
     - 44,117
     - 37,155
   * - top worst slew pin at SS
     - not read
     - 286.1 ps
   * - power, func, TT
     - 145.77 mW
     - 145.88 mW
   * - IR drop, VDD and VSS in all
     - 1.11%, 1.26% (19g)
     - 0.941%, 1.055%
   * - engines from the top's register mean, SS and FF
     - -17.5 to +22.6 ps, -9.6 to +40.0 ps
     - -15.9 to +12.5 ps, -7.7 to +17.1 ps
   * - top register skew, SS and FF
     - 80.4 ps, 44.1 ps
     - 68.2 ps, 67.7 ps

Not done or not checked:

- The top's setup misses the +20 ps aim (+15.1 ps), and the plan's clock
  window and register skew stay missed (signoff/pending).
- The DRC deck ran on one draw of windows at each level (36 of 140 at the
  engine, 779 of 3,894 at the top).
- No run checks a lower bound of the time at which the register port
  takes its first request after a core reset.
