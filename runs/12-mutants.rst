The four surviving mutants
==========================

The mutation check of record 11 left one survivor at the top (mutant 15)
and three at the engine level (mutants 6, 11 and 91). We looked for a test
or a testbench check that catches each one and found none that can. Every
one of them changes state inside an engine that no port of the top shows,
for any legal input after the power-on reset. The testbench and the cases
are therefore unchanged, and the four stay listed with the arguments below.
RTL, testbench and cases are those of commit dd37727.

How the mutants run
-------------------

The check reads the RTL with Yosys, flattens the engine into one netlist
with generated net names (``mutants/mutated.v``) and picks the mutant with
``+signoff_mutant=N``. The clock gate cell in that build is the check's own
model of the kit's ICG (``mutants/bench0/models.sv``), not ``tb/cells``, and
the SRAM model is the only project file inside the mutated engine. The
bench must not reach inside dut either. An assertion on the datapath clock
enable or on the count of reciprocal square root issues would have nothing
to observe, because neither net keeps its name in the netlist and neither
reaches the SRAM pins.

To put numbers beside the arguments we bind counters into the RTL
testbench from ``tests/probes/mutant_probes.sv``. The testbench files are
unchanged. ``make mutant-probes`` runs all eleven tests with seed 1 in the
simulator, with qrd and everything below it starting from all ones as in
the check, and writes ``build/probes/summary.txt``. Counting starts at the
first clk edge after an engine has seen its reset low and then high,
because the engine reset registers start at one as well. The run fails when a condition of
the table below is counted, when a test fails, and when a probe line is
missing or a probe sees an unknown bit. All eleven runs passed.

The first figures of this record came from a bind file that was not kept,
compiled with the check's own command line. The committed probe reproduces
every one of them, the 3,789 waits and the 95,214 loads included.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Condition counted
     - Result over the eleven runs
   * - 6
     - a word without the start mark at the head of an engine's word
       buffer while no bank is free
     - 0 in every run, over 34,638 engine cycles with a word at the head.
       Start words waited 3,789 engine cycles with no free bank in
       est_ahead, and no word was dropped for want of a filling bank.
   * - 11
     - an enable of a datapath register high while datapath_enable is low
     - 0 in every run, over 293,835 engine cycles with an enable high
   * - 11
     - a use of the read register, a lane result or a rsqrt sum when the
       gate was closed at one of the edges that made it
     - 0 in every run, over 402,635 uses
   * - 91
     - a rsqrt post whose operands were loaded outside an issue cycle
     - 0 in every run, over 134,156 posts. The mutant loads operand_b in
       95,214 more engine cycles than the design in workload.
   * - 15
     - the mutant's collar flag, modelled in all 16 collars, differs from
       the real one while bist.enable is high, clear cycle aside
     - 0 in every run, over 3,287,072 collar cycles in bist, bist_traffic
       and reg_reset. The mutant's flag is set in every collar after
       every core reset of these runs, 272 of 272 collar resets with the
       power-on reset included.

For a lane result the edges that made it run from the issue of the first
term of its sum to the edge before writeback, and every writeback was
checked to be the issue six edges before it. A read register value is
made at the edge before its use, and a rsqrt sum at the three edges from
its issue.

The summary of that run gives the figures that are not zero by design.

.. list-table::
   :header-rows: 1

   * - Test
     - Start word waits
     - Extra operand_b loads
     - Collar resets with the flag set
     - Wall time
   * - workload
     - 0
     - 95,214
     - 16 of 16
     - 2.7 s
   * - natural
     - 0
     - 5,848
     - 16 of 16
     - 2.4 s
   * - backpressure
     - 0
     - 42,285
     - 16 of 16
     - 2.9 s
   * - slots
     - 0
     - 29,616
     - 16 of 16
     - 3.7 s
   * - core_reset
     - 0
     - 19,865
     - 48 of 48
     - 4.1 s
   * - bist_traffic
     - 0
     - 17,784
     - 16 of 16
     - 3.6 s
   * - reg_reset
     - 0
     - 0
     - 64 of 64
     - 1.0 s
   * - bist
     - 0
     - 0
     - 16 of 16
     - 3.7 s
   * - edges
     - 0
     - 12,008
     - 16 of 16
     - 2.7 s
   * - est_ahead
     - 3,789
     - 39,643
     - 16 of 16
     - 4.1 s
   * - partial_slot
     - 0
     - 3,092
     - 32 of 32
     - 2.6 s

The eleven runs take 35 s in all, one after another with 4 threads each.

``make mutant-probes-broken`` shows that a count fails the run. It runs
est_ahead on a copy of the anchor store in which a bank turns readable one
word early, so that the last word of a slot can meet two readable banks::

   PROBE est_ahead m6 blocked=17 head_words=9928 start_waits=3789 drops=25
   FAIL est_ahead: m6 blocked=17

The bench passes on that copy.

Mutant 15, top
--------------

``rtl/engine/bist_collar.sv:50``, in the collar of SRAM 9 (engine 4,
bank 1): ``check <= !bist.write`` instead of
``check <= bist.enable && bist.valid && !bist.write``.

The two differ only in a cycle with bist.write low and no March operation.
The BIST controller drives the write bit from ``(element == 0) | second``,
and element and second rest at 0 while no run is busy, so the bit is high
between runs. Within a run it is low only on the reads of the March
elements, and these carry valid and enable high as well, because all three
leave the arm register and the engine's input register together. The clear
and drain phases have element 0.

That leaves the reset values. The arm registers and the engine's command
register reset to 0, and the engine's reset is a registered copy one cycle
behind the controller's. check is held at 0 during reset, so in the mutant
it rises for exactly the first engine cycle after each core reset and
compares the SRAM's held output with the zero background. The sticky flag
of SRAM 9 is then set whenever that output is not zero, after power-on for
instance.

The flag reaches a port only through BIST_FAIL (specification, "Memory
BIST"). The controller loads BIST_FAIL at the end of a run alone, from the
flags it registered during the drain, and every run first clears all 16
flags in its clear phase, where the clear takes priority over a mismatch.
From the clear on, the mutant's check equals the design's. A core reset in
mid-run clears BIST_FAIL and ends the run, and with scan_mode high the
internal resets are held off, so no reset window opens at all. The collar
drives no SRAM pin from check. BIST_FAIL and every other port therefore
read the same in both for any input sequence. The mutant survives because
its only effect is a flag that the next run clears before reading it.

Mutant 6, engine
----------------

``rtl/engine/anchor_store.sv:89``:
``accept = anchor_valid && !bist.enable && start_found`` instead of
``accept = anchor_valid && !bist.enable && (!anchor.start || start_found)``.

Start words are handled the same in both. A word without the start mark is
handled differently only when neither bank is free. An empty or filling
bank is always free, so this needs both banks readable and neither
released.

A word of slot S without the start mark reaches an engine only after that
engine's start word of S. The top passes anchors on only in order from
anchor 0 and discards the rest of a slot after a gap, a core reset or a
BIST run (specification, "Slot tracking at the top"). The dispatcher marks
word 0 of each engine's local anchor 0 (specification, "Power scaling and
packing"), and the interface gives anc_start the same meaning (interface,
"Engine ports"). An accepted start word is always written, and its bank
becomes filling with tag S. The bank leaves that state in three ways only:

- Its 245th word is written, which is the last word of S for that engine.
- A start word of a later slot takes it, and that word comes after every
  word of S.
- A BIST run or a core reset empties it, and an empty bank is free.

Whenever a word of S without the start mark is at the head of the buffer,
some bank is therefore filling or empty, start_found is 1, and both
versions accept the word in the same cycle. The mutant survives because no
legal anchor stream, and none that the top can send, presents such a word
with both banks readable. The engine is tested only through the top.

Mutant 11, engine
-----------------

``rtl/common/clock_gate.sv:9``: ENA of ``u_clock_gate.u_icg`` held at 1, so
every register on datapath_clk is clocked in every cycle. These are the
read register of the anchor store, the anchor word registers, the
interpolated values and sums of ``lane_operands``, the six lane pipelines,
the rsqrt's row registers and multiplier, and the result fields of
``engine_output``.

No enabled register loads in the mutant when it does not in the design,
because each enable implies datapath_enable in the same cycle:

- load_a and load_b come from reads that the sequencer schedules only in a
  vector frame, and the last of them loads at count 20 of a frame that
  ends at count 37, so frame_active is high.
- The writeback enables (q_value, r_value, sum, the norms, the result
  values) come from the last pipeline stage, which pipeline_busy counts.
- result_start is scale_begin, which needs an active frame.
- The rsqrt's normalize, lookup, issue and post enables all need running,
  which rsqrt_busy counts.

The registers that load in every open cycle (the read register, the lane
pipelines, and the rsqrt's partial products and sum) matter only where
they are used, and every use reads a value made at edges where the gate
was already open. The read register is used in the cycle after its access,
within the frame. A lane result is used at writeback six edges after its
issue, and the issue cycle lies in a frame while the five cycles after it
are counted in pipeline_busy. A rsqrt post uses the sum of the issue three
cycles earlier, all inside running. In every cycle in which one of these
values is used, the design and the mutant hold the same value, so every
port is unchanged and only the datapath's clock power differs.

The check's own proof reports the two netlists different in their first
frame (``mutants/proofs/proof11.log``). Every engine output is a register
or a constant and cannot differ in the first frame from a common start, so
we read that difference as the gate's enable pin itself, not a port.

Mutant 91, engine
-----------------

``rtl/engine/rsqrt.sv:199``: issue_valid held at 1 as the load condition of
operand_b, which then loads in every open datapath cycle. operand_b feeds
the partial products and the sum, and the sum is used only by the posts,
which write partial, inverse_root and root. A post in cycle c of a run
(c = 5 to 20) uses the operands loaded at the end of cycle c - 3, which is
always an issue cycle (2 to 17), where the design loads the same value. The
extra loads in cycles 0 and 1 and 18 to 20 of a run, and in every open
cycle while the rsqrt is idle, feed sums that no post reads. inverse_root
and root, and with them every port, are unchanged. The mutant costs
multiplier power alone.

Runs
----

We ran bench, mutants and coverage at both levels, each in its own folder
with 4 threads::

   signoff run -j 4 signoff/qrd_engine.toml --only bench,mutants,coverage --out build/signoff/tb_engine
   signoff run -j 4 signoff/qrd.toml --only bench,mutants,coverage --out build/signoff/tb_top

All eleven runs pass at both levels, and the draw is the one of record 11.
The engine run reported::

   PASS  bench        14 of 14 items passed, 221 s
   PASS  coverage     3 of 3 items passed, 233 s
   PASS  mutants      2 of 2 items passed, 919 s
           note: survivor 6 (all): rtl/engine/anchor_store.sv:89: '!anchor.start' stuck at 0, in the logic of u_store.accept
           note: survivor 11 (all): rtl/common/clock_gate.sv:9: u_clock_gate.enable stuck at 1 at pin ENA of u_clock_gate.u_icg
           note: survivor 91 (control): rtl/engine/rsqrt.sv:199: u_rsqrt.issue_valid stuck at 1 as the condition of 'case (issue_step)', in the logic of u_rsqrt.operand_b
   SIGNOFF PARTIAL qrd_engine (not signed off): 3 passed; ...

and the top run::

   PASS  bench        15 of 15 items passed, 287 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 834 s
           note: survivor 15 (all): rtl/engine/bist_collar.sv:50: 'bist.enable && bist.valid' stuck at 1, in the logic of g_engine[4].u_engine.u_store.u_bank1.u_collar.check
   SIGNOFF PARTIAL qrd (not signed off): 3 passed; ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 11
     - This run
   * - engine mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - engine mutants, control
     - 19 of 20 (95.0%)
     - 19 of 20 (95.0%)
   * - engine line coverage
     - 98.8%
     - 98.8% (598 of 605)
   * - engine branch coverage
     - 97.8%
     - 97.8% (272 of 278)
   * - top mutants, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - top mutants, control
     - 20 of 20 (100%)
     - 20 of 20 (100%)
   * - top line coverage
     - 99.5%
     - 99.5% (1,342 of 1,349)
   * - top branch coverage
     - 98.8%
     - 98.8% (595 of 602)
   * - top bench simulation, eleven runs
     - 31.2 s
     - 31.4 s

The engine run leaves the saturation branches of the lanes' sum and norm
formats, the table's default and the clamp of the anchor shifts at 15
uncovered. The top run leaves the same points and one branch of the anchor
sequencer, as record 11 did (``coverage/uncovered.txt``).

Not checked
-----------

- No proof of the four arguments finished. The check's proofs ended
  without a result or at their frame limit for mutants 6, 15 and 91, and
  reported the first-frame difference for mutant 11 discussed above.
- The counters ran on one seed and the all-ones start only. They run on
  the RTL testbench alone, not in the check, whose flattened netlist keeps
  none of the nets they watch.
- The counters run in the project's simulator, not in the check's build
  of the testbench. In that build the testbench's own variables start at
  ones too, and here they start unknown, because only qrd and what lies
  below it run in two states.
- Only the broken copy above is kept. Three more, each breaking the
  argument of one mutant, were run once and not kept. They were a
  datapath enable without pipeline_busy (mutant 11), rsqrt posts one
  cycle early (mutant 91) and a BIST run without its clear phase
  (mutant 15), and each made its own counter count.
- The four survivors remain in the lists. The bench has one run left under
  the check's limit of twelve, and none of the four needs it.
