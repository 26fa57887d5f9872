Release 1.5.1: latency checks across a core reset
=================================================

Release 1.5 was read again against the requirements, the interface and
the specification. A legal core reset that takes hold while an engine
offers a lone result made the gather's latency assertion fail, and a
simulation with assertions on stopped there. Data and function were
right: the result is lost in the reset, as the interface allows. We
mended the checks in rtl/top/gather.sv, which synthesis does not read,
added a testbench part that fails on release 1.5's RTL and passes on the
mended one, showed that the netlists are unchanged and signed both
levels off again from a clean checkout.

Defect and repair
-----------------

Each of the three forms of the gather's reach assertion (g_corner for
e0, g_node for e1 to e5, g_strip for e6 and e7) was disabled by the
reset only at the edge of the check, while its antecedent reaches two to
four edges back with $past. The gather's reset takes hold two edges
after rst_n falls and the engines' registered copy one edge later, so an
engine can still offer a result while the gather is in reset, and a
reset between the offer and the check empties the tree. The result never
reaches det_valid, and when the reset has ended by the edge of the
check, the check is in force and fails.

Each form's antecedent now also asks for rst_n high from the edge before
the offer, where the engines take their copy of the reset, to the edge
before the check; the check's own edge stays under disable iff. With no
reset in that window the check is as before. The other assertions in
rtl/ (gather_final's held, the router's third_complete, overflow and
underflow) were read: each judges the present edge and state that the
same reset clears, with no $past, so none looks back past a reset.

Test
----

Part reset_offer, the second part of the core_reset entry at both
levels, follows the issue's sequence. A trial sends slot 7 whole (about
72,000 cycles at the full est rate), waits for idle, measures one
vector's edges from rx to det for engine 0, 3 or 7 (the gather's three
paths: 78, 79 and 80 edges), sends the vector again and lets rst_n fall
after edge o - lead, o being the engine's offer (the measured edges less
the specification's latency), low at 3 to 5 edges. The next trial's
measurement and slot 8's 64 results after the last trial show that the
block works after the resets; a result that comes out after a reset
fails the scoreboard. ``make reset-offer`` runs the sweep of 54 trials
(lead 5 to 0, low 3 to 5) in the simulator; ``make reset-offer-broken``
removes the three new antecedent lines from a copy of the gather and must
fail on all three forms. Both are in ``make ci``.

.. list-table::
   :header-rows: 1

   * - Run (the simulator, seed 1, unless named)
     - On the gather of 63fb731
     - On the mended gather
   * - core_reset+reset_offer, 5 trials: e0 lead 3 low 3, e3 lead 4 low
       5, e3 lead 2 low 3, e7 lead 1 low 3, e7 lead 3 low 5
     - reach fails in all five trials (g_corner once, g_node and
       g_strip twice each), exit 1
     - BENCH PASS, 588,626 cycles
   * - sign-off bench, run test=core_reset,then=reset_offer
     - fails: g_latency[0].g_corner.reach
     - passes (the top in runs 24a and 24b, the engine in 24b)
   * - sweep, 54 trials
     - 20 trials fail: e0 and e3 at lead 2 to 4, e7 at lead 1 to 4, each
       with low 3 and fewer with 4 and 5
     - all pass, 4,011,161 cycles

A probe copy of the merge node that waits one cycle before its ready
makes g_node and g_strip fail on the lone results that the part
measures, so the mended checks still fire where no reset falls in their
window. The probe was run by hand and is not kept.

Netlist
-------

Synthesis of the top from the mended RTL and from 63fb731's RTL, which is
release 1.5's (afe2565), gave byte-equal netlists (build/qrd/1_synth.v,
sha256 8b82b1db6680...). The engine's RTL did not change. The layouts of
the two runs below came out byte-equal to each other and to a layout
built from 63fb731 by the same flow (6_final.def sha256 45d756242401...
for the engine and 6327329c2aaa... for the top).

Run 24a
-------

``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` in a
fresh clone of 8ad6f13 beside the lock, with build/ empty, took 132
minutes, with a CI run on the same machine:

.. code-block:: text

   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture
   RESET_X PASS
   flat timing: PASS
   targets: 13 met, 0 missed, 0 not measured

--record rewrote runs/signoff.csv byte-equal to run 23's. The engine's
sign-off bench in this run did not yet run part reset_offer, because
designs/qrd_engine.json still listed core_reset alone (5bbfae9 adds it).
In the same clone ``make handoff`` wrote and checked 35 of 35 views,
``make handoff-broken`` failed on the lost det_valid slacks as it must,
``make bist-map`` ran the gate-level BIST (17 of 17 cases, 5,137 cycles
a run), and ``make spare-map``, ``make ir-picture`` and the four picture
targets ran. The clone's tree stayed clean: doc/chain_map.csv,
doc/budgets.csv, doc/bist_map.csv, the spare map and the five pictures in
runs/ came out byte-equal to run 23's.

Run 24b
-------

``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` in a
fresh clone of 759f8a5 beside the lock, with build/ empty, took 144
minutes, with a CI run and the release bars of run 24a's clone on the
same machine:

.. code-block:: text

   SIGNOFF PASS qrd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture
   RESET_X PASS
   flat timing: PASS
   targets: 13 met, 0 missed, 0 not measured

Both levels' sign-off benches ran test=core_reset,then=reset_offer and
passed, also at gate level from three random starts and from all ones
on the synthesized and final netlists. Flat timing met all six mode and
corner sessions, with setup +54.9 ps at SS and hold +5.0 ps at FF over
all eight placements. --record rewrote runs/signoff.csv
byte-equal again. The final DEFs and netlists are byte-equal to run
24a's.

In run 24a's clone, brought to 759f8a5 (the engine's bench list and
documents; no layout input changed), ``signoff run -j 4 --release``
ended in SIGNOFF PASS on the engine with 29 checks, the record check
included. The top's ``--release`` run, started beside it with the
engine's report of run 24a, ended in SIGNOFF PASS with 30 checks, the
record check with all 18 figures equal to runs/signoff.csv. CI (``bash .ci/run`` with an empty HOME)
in fresh clones ended in "9 passed, 0 failed" on 8ad6f13 (40 minutes,
beside run 24a) and on 759f8a5 (42 minutes, beside run 24b);
ci-reset-offer took 19 and 25 s.

Figures
-------

Every figure of runs/signoff.csv, of flat timing and of the targets
equals run 23's: top setup +35.2 ps at SS and hold +5.0 ps at FF, engine
+67.4 ps and +10.1 ps, flat timing +54.9 ps and +5.0 ps, power 146.00 mW,
IR drop 0.927% on VDD and 1.153% on VSS in all, top logic 22,521 cells.
Mutants (top 29 of 30 and 20 of 20, engine 28 of 30 and 19 of 20) and
coverage (engine 98.8% and 97.9%, top 99.5% and 98.9%) are as in run 23.

Not done or not checked:

- The testbench's runs took 75 s at the engine and 61 s at the top in
  run 24b (76 s and 62 s in 24a), every core of the machine busy, over
  sign-off's 40 s guide; the new part adds about 440,000 cycles to the
  core_reset entry, since each trial sends a whole slot.
- Everything that run 23 lists as not done or not checked stands: the
  plan's clock window and register skew (signoff/pending), scan_in[7]
  outside the ECO's skip list, flow/qrd/config.tcl missing from the
  inputs of the late stages, DRC on a sample of windows.
