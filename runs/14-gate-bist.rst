Gate-level BIST and scan shift on the final netlists
====================================================

We ran the memory BIST on the final netlists, with scan and clock tree, of
the routed engine of run 07 and the routed top of run 10, the layouts that
run 11 signed off. The top netlist has the engine netlist linked into its
eight placements, so every collar, SRAM and flag register is the one that
was routed. The cells are the kit's models without timing, with the LVT and
SLVT cells wrapped around the RVT model as in the scan shift check, and the
SRAMs are the project's plain-write model with its stuck-bit hook.

The testbench (``tb/gate_bist_tb.sv``) resets both domains, checks that
STATUS reads 0x1, writes CONTROL bit 0 through the register port, polls
STATUS until done and then reads BIST_FAIL and STATUS again. ``make
gate-bist`` runs it 17 times, once without a fault and once with one read
bit stuck in each SRAM alone for the whole run. A case passes only when
STATUS reads exactly 0x00000005 and BIST_FAIL exactly the flag of the
faulty SRAM, with no unknown bit. ``build/gate_bist/pass`` is written only
when all 17 pass.

Probes bound into every SRAM model and every engine instance tie each fault
number to the instance that carries it, so a fault in SRAM 5 is known to
sit in ``g_engine[2].u_engine.u_store.u_bank1.u_ram``. They also count the
accesses at each SRAM and the cycles with bist_en high at each engine.

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Stuck read bit
     - BIST_FAIL
     - STATUS
   * - clean
     - none
     - 0x00000000
     - 0x00000005
   * - SRAM 0 (e0, bank 0)
     - bit 5 at 0
     - 0x00000001
     - 0x00000005
   * - SRAM 1 (e0, bank 1)
     - bit 42 at 1
     - 0x00000002
     - 0x00000005
   * - SRAM 2 (e1, bank 0)
     - bit 79 at 0
     - 0x00000004
     - 0x00000005
   * - SRAM 3 (e1, bank 1)
     - bit 116 at 1
     - 0x00000008
     - 0x00000005
   * - SRAM 4 (e2, bank 0)
     - bit 25 at 0
     - 0x00000010
     - 0x00000005
   * - SRAM 5 (e2, bank 1)
     - bit 62 at 1
     - 0x00000020
     - 0x00000005
   * - SRAM 6 (e3, bank 0)
     - bit 99 at 0
     - 0x00000040
     - 0x00000005
   * - SRAM 7 (e3, bank 1)
     - bit 8 at 1
     - 0x00000080
     - 0x00000005
   * - SRAM 8 (e4, bank 0)
     - bit 45 at 0
     - 0x00000100
     - 0x00000005
   * - SRAM 9 (e4, bank 1)
     - bit 82 at 1
     - 0x00000200
     - 0x00000005
   * - SRAM 10 (e5, bank 0)
     - bit 119 at 0
     - 0x00000400
     - 0x00000005
   * - SRAM 11 (e5, bank 1)
     - bit 28 at 1
     - 0x00000800
     - 0x00000005
   * - SRAM 12 (e6, bank 0)
     - bit 65 at 0
     - 0x00001000
     - 0x00000005
   * - SRAM 13 (e6, bank 1)
     - bit 102 at 1
     - 0x00002000
     - 0x00000005
   * - SRAM 14 (e7, bank 0)
     - bit 11 at 0
     - 0x00004000
     - 0x00000005
   * - SRAM 15 (e7, bank 1)
     - bit 48 at 1
     - 0x00008000
     - 0x00000005

All 17 cases pass::

   gate bist PASS: sram5, BIST_FAIL 00000020, STATUS 00000005, run 5137 cycles, 5366.4 ns simulated, wall time 4.2 s
   17 of 17 gate BIST cases pass

Each case simulates 5,366.4 ns, of which 5,250 ns run from the start write
to the last STATUS read, and takes 3.8 to 5.3 s of wall time, compilation
included. The 17 cases took 72 s in all, while a layout run shared the
machine.

Run length
----------

From the controller RTL a run is one clear cycle, 2 x 10 x 256 = 5,120
March operations and a drain of 16 cycles, so busy is high for 5,137 clk
cycles. The gate-level runs agree:

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Gate level, every case
   * - bist_en high at each of the 8 engines
     - 5,137 cycles
     - 5,137 cycles
   * - est_ready and rx_ready low
     - 5,138 cycles (``FIGURE bist_cycles``)
     - 5,138 cycles
   * - reads and writes at each of the 16 SRAMs
     - 2,560 and 2,560
     - 2,560 and 2,560

The ports stay closed one cycle longer than busy because the ready
registers take the hold in the cycle after busy falls.

BIST map
--------

``make bist-map`` writes ``doc/bist_map.csv`` with one row per SRAM:
engine, bank, command arm, the engine instance and its placement in the
top (lower-left corner in um and DEF orientation, FS for the mirrored west
engines), the SRAM, collar and fail flop as named in the final netlists,
the register bit, the algorithm and backgrounds and the cycle count. A
path joins the top's instance and the engine's with ``/``. The script takes
the March elements, backgrounds and cycle count from
``rtl/top/bist_controller.sv``, the flag bits from the RTL and the
register table of the interface document, and then checks the map against
the gate-level run. The run must have read the same netlists (by
checksum), measured 5,137 cycles in every case and flagged, for each
SRAM's fault, exactly the bit that the map gives to that instance.

Scan shift on the final netlists
--------------------------------

``make scan-shift`` now reads ``6_final.v`` and the chain map of the same
layout run at both levels, as the hand-off does, in place of the placed
netlists. On the same layouts both levels pass::

   scan shift PASS: 8 chains, every bit at its scan output after exactly its length, no register unknown after capture
   scan shift PASS: 72 chains, every bit at its scan output after exactly its length, no register unknown after capture

The top has 72 chains of 51 to 844 registers, 53,285 in all, with 151 LVT
and SLVT cell types wrapped. Both levels take 11 s. CHECK_TOP and
CHECK_ENGINE point the scan shift, the gate-level BIST and the map at
other level folders, and each check keeps the checksums of the netlists it
read, so it reruns when they change.

Checks seen to fail
-------------------

- ``make gate-bist-broken`` sticks a bit in SRAM 5 and expects the flag of
  SRAM 6. The run fails with ``BIST_FAIL reads 00000020, expected
  00000040``.
- ``make bist-map-broken`` gives the map a copy of the logs in which the
  SRAM 7 run took 5,136 cycles, and the map stops.
- ``make scan-shift-broken`` crosses engine chains 0 and 2 at position 300
  of the final engine netlist, and chains 0 and 2 fail as crossed.
- Once by hand, we forced bit 1 of reg_rdata unknown during a run. STATUS
  and BIST_FAIL then read ``0000000X`` and the case failed. This run has
  no target.

Not checked
-----------

- The cell models carry no timing, so these runs check the function of
  the netlists and not the bist mode at 1 GHz, which sign-off's timing
  covers.
- Only stuck read bits were injected, one in each SRAM for the whole run.
  Faults during one background alone, a reset during a run and a start
  while busy were run on the RTL only (``+test=bist``).
- The SRAMs are the project's behavioural model, not a view of the macro.
- The runs above read the layouts of runs 07 and 10. ``make gate-bist
  scan-shift bist-map`` ran again on the final netlists of run 15 with the
  same results: all 17 cases pass with 5,137 busy cycles, all 72 chains
  shift, and doc/bist_map.csv is unchanged.
