Release 1.4 repair
==================

Release 1.3 was read against the requirements, the interface and the
specification. A complete slot sent again from anchor 0 and then cut
stopped an engine for good. We repaired the router in rtl/top/, raised the
ID to 0x5152_0104 and laid out the top again. The engine's RTL is
unchanged, and the clean build rebuilt it as well.

Defect and repair
-----------------

Complete slot sent again and cut
   The router kept a slot in its list of complete slots when its anchor 0
   was accepted again, and the new copy's start word took the slot's bank
   in each engine that it reached. Once the copy was cut, the slot was
   neither arriving nor announced, so the router forwarded its vectors,
   and the engine that had received only part of the new copy held a
   filling bank of the slot. The vector at the head of its queue waited
   for a readable bank that never came, rx_ready stayed low and nothing
   moved. Release 1.2's bank choice left the first copy's bank alone and
   did not stall here.

   The router now ends a slot's completion when its anchor 0 is accepted
   and when the slot becomes older than the newest slot, the two ways in
   which the engines can give up a complete slot's bank. The last word of
   the earlier copy can reach engine 7 after the new anchor 0 was
   accepted, and with back-to-back copies it would make the slot complete
   again, so the router ignores a slot's completion from the acceptance of
   its anchor 0 until the dispatch takes that anchor 0 into the matrix
   (restart mask in rtl/top/vector_router.sv, begin_valid from
   rtl/top/anchor_dispatch.sv). The cut copy's held and later vectors are
   dropped and counted, as for any cut slot.

Register port rule
   The interface's core-reset rule of the register port (section Resets)
   stated that a request accepted less than a clk cycle before rst_n fell
   is executed once after the reset. The design samples the request at
   the first clk edge after rst_n falls, so such a request is answered
   without effect. Only the sentence was wrong, and it now gives both
   outcomes for the first clk cycle after the fall.

Test
----

Run resend_cut, the second part of the edges entry, was written from the
interface and the specification by someone other than the RTL's author.
It sends slot 6 complete with 40 vectors, then again cut by the missing
anchor 203 (engine 5 keeps 33 of its 35 words) with 64 vectors 3,000
cycles later, then slot 7 twice back to back with the second copy cut
after anchor 50, then slot 8 complete and again up to anchor 75, cut by
anchor 0 of slot 9, with slot 8's vectors behind that anchor 0, then slot
9 with 300 vectors. Last come anchors 0 to 34 of slot 10 and anchor 0
alone of slots 11 to 2, which make slot 1 the newest, eight ahead of slot
9 and so neither newer nor older, and 16 vectors of slot 9. Every vector
of a cut copy and of slot 9 at the end must be dropped and counted,
rx_ready must return high, and slot 9 must first give all its results. A
vector that waits 2,000 cycles fails the step, and a core reset then lets
the later steps be judged.

.. list-table::
   :header-rows: 1

   * - Step
     - On release 1.3's RTL
     - On release 1.4's RTL
   * - slot 6 cut after anchor 202
     - ``rx_ready low for 2000 cycles, 38 of 64 vectors taken``, engine 5
       gives 0 results for 5 vectors taken
     - 64 vectors dropped and counted
   * - slot 7 sent again at once and cut after anchor 50
     - ``34 of 64 vectors taken``, engine 1 gives 0 results for 5
     - 64 dropped
   * - slot 8 cut after anchor 75 by slot 9
     - ``35 of 64 vectors taken``, engine 2 gives 0 results for 5
     - 64 dropped, slot 9 gives 300 results, DROPPED 192

Two copies of the repaired router show that the run needs each part of
the repair. One that takes the earlier copy's last word as completion
fails the back-to-back step alone (engine 1 keeps 5 vectors). One that
keeps a complete slot once it is older than the newest fails the last
step alone, with 12 results for vectors that must be dropped and engines
0 and 1 holding 2 vectors each. On release 1.3's RTL the core reset
after the third stall cuts slot 9, so each engine gives 10 of the 47 or
48 results that the case expects, and the last step meets a slot that
was never complete and does not judge that part there.

Flat timing at the inputs
-------------------------

The first layout of the repaired RTL (the top from commit 6552546, whose
engine is byte-equal to run 21's) was signed off at both levels in a
fresh clone, with top setup at +91.1 ps at SS and hold at +5.1 ps at FF.
The project's flat timing then failed at SS:

.. code-block:: text

   func SS top  setup 97.7  hold -4.6 (TNS -8.0)  u_anchor.u_matrix.g_row[0].g_column[7].g_part[1].value[5]$_DFF_P_/SI
   flat timing: func SS missed, setup 69.9 ps, hold -4.6 ps

The path runs from scan_in[1] through one hold buffer to the first flop
of a chain. Its capture clock arrives at 540.3 ps in both analyses, but
the input budget's reference pin, the register pin nearest the mean clock
arrival, sits at 468.8 ps in the top's own timing and at 451.7 ps in flat
timing, whose mean takes in every engine register. Every clk input thus
arrives 17 ps earlier in flat timing, and this path kept 12.5 ps of hold
at the top and lost it flat. At FF the two references agree.

The top's ECO stage now times the clk inputs 20 ps earlier for its hold
repair (eco_input_hold_margin), and the register port's inputs and the
resets keep their budgets. On the same routed database the ECO put in
328 more hold buffers, flat func SS came to +36.1 ps setup and +8.2 ps
hold, and the flow's setup at SS fell from +91.1 to +25.0 ps, the worst
path now running from rx_valid through its hold buffers to the router's
vector registers.

Run 22
------

One ``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` in
a fresh clone of c335f28 beside the lock, with build/ empty, took
120 minutes on a machine shared with a CI run and checks of the
same layouts. The engine's 6_final.def came out byte-equal to run 21's,
and the top's to the one laid out from c335f28 in the working tree.

.. code-block:: text

   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture
   RESET_X PASS
   flat timing: PASS
   targets: 13 met, 0 missed, 0 not measured

In the same clone, ``make gate-bist`` passed 17 of 17 cases (5,137 cycles
a run), and ``make handoff``, ``make handoff-broken``, ``make bist-map``,
``make spare-map``, ``make ir-picture`` and the picture targets ran as
listed below. A CI run (``bash .ci/run`` with an empty HOME) in a fresh
clone of c335f28 ended with "7 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (21)
     - Release 1.4 (22)
   * - top setup at SS, hold at FF
     - +15.1 ps, +5.1 ps
     - +23.4 ps, +5.1 ps
   * - top worst setup path
     - u_anchor.u_cordic.read_x[5] to u_anchor.u_norms.square_bits[28]
     - rx_valid to u_router.vec_symbol[1]
   * - flat timing, worst of all places, setup at SS, hold
     - +15.1 ps, +5.1 ps at FF
     - +36.1 ps, +5.1 ps at FF
   * - hold buffers in the top
     - 822
     - 1,502
   * - BIST broadcast to bist_en, setup at SS, hold at FF
     - +240.4 ps (e4), +101.0 ps (e0)
     - +378.2 ps (e7), +62.8 ps (e5)
   * - top worst slew pin at SS
     - 286.1 ps
     - 281.1 ps
   * - power, func, TT
     - 145.88 mW
     - 145.95 mW
   * - IR drop, VDD and VSS in all
     - 0.941%, 1.055%
     - 0.933%, 1.281%
   * - top cells as placed, taps included, spares aside
     - 37,155
     - 37,858
   * - engines from the top's register mean, SS and FF
     - -15.9 to +12.5 ps, -7.7 to +17.1 ps
     - -26.3 to +6.7 ps, -9.1 to +17.6 ps
   * - top register skew, SS and FF
     - 68.2 ps, 67.7 ps
     - 63.1 ps, 34.1 ps

Not done or not checked:

- The plan's clock window and the register skew at SS stay missed
  (signoff/pending). The engines' spread grew from 28.4 to 33.0 ps at SS.
- ``signoff run --release`` was not run on these layouts.
- The skip list of the input hold margin names scan_in[7] by a pattern
  that the list parsing turns into scan_in[7] with [7] as a set of
  characters, so it misses the port, and the ECO timed scan_in[7] on clk
  with the margin (the log warns that the delay for reg_clk is ousted).
  Sign-off times it on reg_clk, with 9.6 ps of hold at FF. This was found
  after the run and is not mended, since the mend changes the layout.
- The testbench's runs took 57 s at the engine and 46 s at the top, on a
  loaded machine, over sign-off's 40 s guide.
- The DRC deck ran on one draw of windows at each level (36 of 140 at the
  engine, 779 of 3,894 at the top).
- No run checks the register port's start after a core reset against its
  lower bound. The bench's core-reset tries judge requests taken at least
  a clk cycle before rst_n falls and at least two after it. Those taken in
  the last clk cycle before the fall or in the second cycle after it are
  not judged against the interface's rule.
