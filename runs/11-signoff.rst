First full sign-off of both levels
==================================

We ran the sign-off command in full on the routed engine of run 07 and the
routed top of run 10 (``signoff run signoff/NAME.toml --record``), every
mode at SS, TT and FF, then the project's own checks (``make scan-shift
reset-x flat-timing targets``). RTL and layouts are those of commit 12aabe4
(RTL freeze) and the flow commits up to dbbb03b.

qrd_engine
----------

The engine passes every check::

   SIGNOFF PASS qrd_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func and bist, SS
     - +35.0 ps
   * - hold slack, every mode, FF
     - +9.3 ps
   * - clock latency at SS, skew
     - 201 ps, 13.9 ps
   * - cells, cell area, utilization
     - 29,318, 4,579.7 um2, 58.0%
   * - power (TT, workload), of it SRAMs
     - 16.96 mW, 11.65 mW
   * - static IR drop
     - 0.28%
   * - line and branch coverage
     - 98.8%, 97.8%
   * - mutants caught, control mutants
     - 93.3%, 95.0%
   * - DRC, LVS (traced), router violations
     - clean, clean, 0

qrd
---

The top passes lock, size, design, structure, equiv, rtl, crossings,
bench, coverage, gatesim, mutants, lvs, placement, grid, parasitics,
corners, macros, power, routing, clocks, sdc, constrained and goals. It
misses setup at SS, the slew limit and the IR drop limit::

   fail setup/func/SS: -0.011734 ns (at least 0), g_engine[3].u_engine/bist_fail[1] to u_bist.fail_seen[7]$_DFF_P_/D; 5 of 14666 endpoints miss
   fail slew/func/SS: 26 pins over; worst rebuffer9314/A 0.5657 ns (at most 0.32)
   fail drop/VDD: 2.165 % (at most 1.5), 15.2 mV at g_engine[2].u_engine (67.974, 376.255)
   fail drop/VSS: 2.7879 % (at most 1.5), 19.5 mV at g_engine[2].u_engine (67.399, 381.33)

The DRC deck, run on 766 of the die's 3,828 windows, found two rules
broken that the kit's own blocks keep::

   fail rule/M4.S.2: 90 of 'Min. horizontal spacing between M4 : 40nm' at (119.30, 248.53) in qrd ...
   fail rule/M6.W.2: 525 of 'Max. vertical width of M6 : 640nm' at (399.90, 110.00) in qrd ...

Hold passes in every mode with +2.6 ps at FF. Each miss has a row in
signoff/pending. The levels check of this run read an older engine report
in another output folder, which had failed on stale pending rows; against
the engine's passing run it passes (``--only levels``). The run ended::

   SIGNOFF FAIL qrd (not signed off): 23 passed; failed: ir, drc, slack, exceptions, levels; open: electrical

- The five setup misses start at engine outputs and end at the BIST
  controller, the router and the anchor sequencer in the corner. Our own
  extraction read the same paths at +17.8 ps. Repair with a 40 ps setup
  margin and a slew repair at global route cost 41 ps instead (run 10).
- The slew misses sit on repeaters whose wires cross the engines, where
  no repeater can stand.
- The IR drop is worst inside e2, in the middle of the column, which is
  fed from the bumps only through the M8 and M9 mesh and the engines' M7
  pins. The engine alone drops 0.28%.

The constrained check also failed in shift mode: the false paths that cut
scan_en's paths between clk and reg_clk are no bound on a crossing. We
tried three forms of a bound:

.. list-table::
   :header-rows: 1

   * - Constraint in shift mode
     - Result
   * - maximum delay of a reg_clk period, from clk through scan_en to reg_clk
     - setup -438 ps at SS into the reg_clk registers, and the exceptions
       check found that such paths through the port match nothing
   * - maximum delay from the port scan_en to either clock
     - cross-clock hold from reg_clk into the clk registers timed, -330 ps
   * - scan_en timed on clk alone, and a maximum delay of the shift period
       with no hold check from the port into reg_clk, applied once scan is
       inserted
     - the flow's shift timing of the routed top unchanged (setup +793 ps,
       hold +2.6 ps at SS); sign-off's early run on the synthesized top
       passes exceptions, constrained and sdc

The last form is committed. The layout checks of this run read the earlier
forms, since the constraints changed while it ran, and were not run again
on the layout with the last form.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, 8 engine chains and all 72 chains of the top
     - pass, every bit at its scan output after exactly its chain's length
   * - four-state reset check
     - pass, no control output unknown after reset
   * - flat timing, eight placements, 6 sessions of about 8 minutes
     - fail: setup -9.9 ps at SS in func and bist at u_bist.fail_seen[7],
       hold +2.6 ps at FF; engines' own paths +14.3 ps (e3) and better
   * - targets
     - 9 met; IR drop split missed with the top's 2.79%

Each project check was seen to fail on a broken copy: a slowed wire in
every engine copy for flat timing, a joined chain and a widened channel for
the targets, crossed chains for scan shift and a reset left out for the
four-state check.

Not checked
-----------

- The top's figures are not yet recorded against a passing run, since
  the top does not pass.
- The SRAMs have a typical-only view, so the SRAM paths rest on its 10%
  derate at SS and FF.
- Four mutants survive at the two levels; each changes nothing at the
  ports or in the SRAM model (a collar compare outside BIST, an anchor
  start qualifier that the top never exercises, the lanes' clock gate held
  on, and extra reciprocal square root issues). They stay listed as
  weaknesses of the testbench.
