Clean sign-off run
==================

Run 15 signed the top off on a build that had been rebuilt stage by stage,
with two slew pins open. Here both levels are rebuilt from an empty build/
by one ``make signoff``, which lays out the engine and the top, runs the
sign-off command on each level and then the project's own checks. Four
runs of it are recorded below. The second, at 3dc450c, and the fourth,
from a fresh clone of dd2f6e0, end with SIGNOFF PASS at both levels and
every project check passing.

Slew, third and fourth attempt
------------------------------

Run 15 left two pins over the 320 ps limit at SS, on nets whose drivers
were already BUFx12f and whose routed wires the router had led 351 um and
237 um round the engines, with no channel between their ends for a station.
The ECO now places repeater stations along the routed wire itself
(``route_stations`` in flow/scripts/eco.tcl). It finds the wire's path
from driver to load over its routed points, and puts
ceil(L / max_wire_length) - 1 BUFx12f at free points of that path outside
every engine, nearest even shares of its length. On the stage-by-stage top
of run 15 this put five stations on the two nets, and the flow's extraction
read no pin over the limit.

The first clean run (at d63953f, with the slew row taken off
signoff/pending) then failed electrical on a net that no earlier run had
shown: three pins over the limit at SS, the worst at 365 ps.

The net is a copy of the BIST busy level into e0's bist_en, driven by an
INVx1 over 109 um. In func mode the constraints hold the BIST enable at 0
by case analysis, so the ECO read the net as constant and its slew as 0 ps.
Sign-off reads slew and capacitance with no case value. The ECO's
electrical report now unsets the case analysis before it reads slew and
capacitance, and sets it again afterwards (``electrical_report``,
3dc450c). On that run's routed top the ECO then saw 11 pins where it had
seen 8, strengthened 8 drivers and put one station, and read no pin over
the limit afterwards.

The first clean run was cut off by a restart of the machine before drc,
routing, the constraint checks, levels and record had run, and its build
was lost. Every check that had finished passed except electrical.

A layout that the old build did not show
----------------------------------------

The clean rebuild is not the layout of run 15. The engine's final DEF came
out identical to run 15's, but the top's differed from global placement
on, because run 15's top had been rebuilt from intermediate stages that
earlier commits of the flow had made. The rebuilt top repeats: the two
clean runs gave the same global placement and the same figures before the
ECO, and the second run's ECO log matches the ECO of 3dc450c run on the
first run's routed top. Before the ECO the log also reports the engines
off the clock aim, which the ECO does not repair.

.. list-table:: The top before and after the ECO, flow's extraction
   :header-rows: 1

   * - Figure
     - Run 15, before the ECO
     - Clean rebuild, before the ECO
     - Clean rebuild, after the ECO
   * - setup slack, SS
     - +24.3 ps
     - +11.6 ps
     - +11.7 ps
   * - hold slack, FF
     - +2.5 ps
     - -7.0 ps
     - +6.1 ps
   * - pins over slew or capacitance, no case values
     - not read
     - 11
     - 0

Sign-off
--------

The second run (``make signoff SIGNOFF_RUN="signoff run -j 10 --record"``
at 3dc450c, with build/ empty) rebuilt both levels, renewed the figures in
runs/signoff.csv and ended in SIGNOFF PASS at both levels in 90 minutes,
with every project check passing. Against run 15's record the top's cell
area had grown by 4.9% and its setup slack had fallen by 21.5 ps, both
beyond the record check's 2%, so the figures were committed (3cd6bde)
before the last run.

A third run, from a clean clone of 3cd6bde so that the record check
reads the new figures, was cut off by an environment restart: the
engine had ended in SIGNOFF PASS (29 passed, record among them) and the
top had passed every check up to corners.

The fourth run is the release run: ``make signoff`` in a fresh clone of
dd2f6e0 with an empty build/, started at 06:59 and ended at 08:20 UTC on
2026-12-23 (80.6 minutes, exit 0). The engine ended in SIGNOFF PASS with
29 passed, the top in SIGNOFF PASS with 30 passed (record among them, all
18 figures within the record's margins), and scan shift, the four-state
reset check, flat timing in all six sessions and the 11 targets passed.
Every figure of the top's report equals the second run's to the last digit shown
(setup 0.010645 ns, hold 0.006062 ns, cell area 7754.5 um2, wire length
1.2194e+06 um, power 146.31 mW). In the same clone, ``make
qrd-clock-report qrd-route-picture ir-picture handoff handoff-broken
gate-bist bist-map bist-map-broken`` then ran one target at a time and
passed: the views check found 34 of 34, the broken copies failed as they
must, and all 17 gate-level BIST cases passed. The route and IR pictures,
the chain map, the budgets file and the BIST map that it wrote are byte
for byte the files committed from the second run. The second run's build was lost, so its
databases could not be compared with the clone's themselves.

The sign-off command was then run with its release bars (``signoff run
--release``, nothing may be open) on the release clone's layouts, each
level with an output folder of its own under build/signoff/release. The
engine ended in SIGNOFF PASS with 29 passed. The top's first such run read
the engine's report at the path given by ``-D engine_report`` before the
engine's run had written it, since the two ran side by side: power, ir and
levels stopped with "there is no file", and record failed for the missing
power figure (SIGNOFF FAIL). That was an ordering slip of the run, not of
the layout. Run again after the engine's report existed, the top ended in
SIGNOFF PASS with 30 passed, all figures as in the release run.

The DRC deck runs on a drawn sample of windows. To widen it, the drc check
alone (``--only drc``, no sign-off) was run on the same layouts with other
draws: seeds 2, 3 and 4 at the engine (36 of 140 windows each) and seeds 2
and 3 at the top (766 of 3,828 windows each). All five passed. How far the
draws overlap was not counted, so the share of windows covered in all is
not known.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 15
     - Release run (fourth)
   * - top verdict
     - SIGNOFF OPEN, electrical open
     - SIGNOFF PASS, 30 passed
   * - engine verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, 29 passed
   * - top setup, func and bist at SS
     - +32.1 ps
     - +10.6 ps (rx_valid to u_router.vec_slot[2])
   * - top hold, every mode at FF
     - +2.5 ps
     - +6.1 ps
   * - top pins over the slew limit at SS
     - 2 (375 ps, 337 ps)
     - 0, worst 317.5 ps
   * - top IR drop, VDD and VSS
     - 0.69%, 0.94%
     - 0.71%, 0.95%
   * - top cell area, wire length
     - 7,394 um2, 1.208 m
     - 7,754 um2, 1.219 m
   * - top power, sustained workload at TT
     - 146.2 mW
     - 146.3 mW
   * - flat timing, setup at SS and hold at FF
     - +30.4 ps, +2.5 ps
     - +15.3 ps, +6.1 ps
   * - engine setup at SS, hold at FF
     - +39.5 ps, +8.2 ps
     - +39.5 ps, +8.2 ps

From the top's report of the release run (the fourth):

::

  PASS  slack        54 of 54 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 766 of the die's 3828 windows; --seed draws others
  PASS  levels       1 of 1 items passed
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS qrd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  setup/func/SS   0.010645 ns (at least 0), rx_valid to u_router.vec_slot[2]$_DFFE_PP_/D
  hold/func/FF    0.006062 ns (at least 0), u_anchor.u_intake.second_beat[174]$_DFF_P_/QN
                  to u_anchor.u_intake.first_beat[168]$_DFF_P_/SI
  slew/func/SS    0 pins over; worst max_length36272/A 0.3175 ns (at most 0.32)
  drop/VDD        0.71257 % (at most 1.5), 4.99 mV at clkbuf_6_3_0_clock_delay_net_3
  drop/VSS        0.94986 % (at most 1.5), 6.65 mV at clkbuf_6_2_0_clock_delay_net_3

Clock tree
----------

The clean rebuild's tree is less even than run 15's. The flow's clock
report of the final layout (``make qrd-clock-report``, router's
extraction) puts e5 49 ps ahead of the top's mean at SS, where the balance
at the tree and on the global route aims at 5 ps early, and e7 18.5 ps
behind it. Setup, hold, the clocks check and flat timing all pass with
this spread.

The cause was traced afterwards on the global-route and final databases of
the last run's clone, with OpenROAD scripts outside the project that print
the latency at each buffer from the clock root to each engine's clock pin,
on the global-route estimate and on the router's extraction. Every branch
reads earlier on the extraction than on the estimate, the top's registers
by 43.1 ps on average, the engines by 28.6 to 54.6 ps, and e5 by 77.1 ps.
Of e5's 77.1 ps, 37.5 ps lie on one stage: clkbuf_5_0__f_clk drives
clknet_5_0__f_clk 146 um along x from the corner to e5's leaf buffer.
Global routing gave that run to M4 (165.8 um of guides on M4), and the
detailed router laid it on M6 (about 178 um on M6 and 35 um on M7), whose
resistance per micron is 42% lower. The balance at global route reads the
guides' layers, so it put e5 11 ps early, and the route made that 49 ps.
Scaling the estimate's wire capacitance (by 0.65 to 1.0 on the global-route
database) moved every engine alike and left e5 near -12 ps, so a wrong
capacitance does not explain e5's lead; the layer change of that one net
accounts for most of it.

One attempt at the cause was laid out from floorplan to the final ECO in a
separate build (dd2f6e0 with one line changed): clock nets on M5 to M7
only (``min_clock_layer M5`` in flow/qrd/config.tcl), so that global
routing cannot give a clock run to M4.
Its engines land 25.2 ps early to 2.0 ps late at SS (27 ps between them,
against 67.5 ps), but its top registers spread 80.4 ps (port registers up
to 49.3 ps late of the mean, against 30.5 ps), and by the ECO's own
reading hold ends at +2.4 ps against +6.1 ps and one pin stays over the
slew or capacitance limit, where the signed-off layout has none. Its setup
was +26.5 ps. The sign-off command was not run on it. The
attempt was not taken: the signed-off layout stays, and the engines' spread
is listed as open.

.. list-table:: Clock latency of the final layout, from the top's mean
   :header-rows: 1

   * - Placement
     - SS
     - FF
   * - top registers (mean, spread)
     - 526.5 ps, 30.5 ps
     - 310.9 ps, 32.6 ps
   * - port registers
     - -14.9 to +13.6 ps
     - -12.3 to +16.1 ps
   * - e0 to e4
     - +0.8 to +4.3 ps
     - +8.0 to +17.5 ps
   * - e5
     - -49.0 ps
     - -12.6 ps
   * - e6, e7
     - +10.5 ps, +18.5 ps
     - +34.8 ps, +38.4 ps
   * - registers and engines' registers, spread
     - 67.5 ps
     - 54.2 ps

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, final netlists
     - pass, 8 engine chains and 72 top chains
   * - four-state reset check
     - pass
   * - flat timing, eight placements
     - pass, setup +15.3 ps at SS (u_router.vec_slot[2]), hold +6.1 ps at FF;
       engines +43.3 ps and more
   * - targets
     - 11 met, 0 missed: SLVT share 2.9% engine, 18.0% top, 5.8% overall;
       channels at most 11.88 um; chains at most 740 and 844; latency 2 to
       4 cycles; SRAM path +192.4 ps (estimate); IR 0.99% VDD and 1.22%
       VSS in all

Not checked
-----------

- The slowest slew pin of the top reads 317.5 ps against 320 ps, so the
  margin is under 1%. The ECO's own extraction is the router's database
  read by OpenROAD, as in run 15, and it agreed with sign-off on this
  layout, but a small change of the layout could move that pin over.
- The engines' clocks stay off the aim after the ECO (e5 49 ps early at
  SS, because the router laid a long run of its branch on M6 where global
  routing had put it on M4); the offsets are reported, not repaired, and
  the clocks check passes. The one attempt at the cause (clock layers from
  M5) balanced the engines but left a slew pin open and was not taken.
- The DRC deck ran on a sample of windows at each level, as in run 15.
- The first clean run's report was lost with its build; its figures above
  come from its console output and ECO log, read before the restart.
