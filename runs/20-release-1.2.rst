Release 1.2 metal ECO
=====================

Release 1.2 adds STATUS.DROP_SEEN and the ID register to release 1.1's top
in metal alone (specification at commit c352731, section Release 1.2 metal ECO). The ECO
stage (``flow/scripts/metal_eco.tcl`` with ``flow/qrd_eco/patch.tcl``)
reads release 1.1's final top, reconnects spares and nets, routes the
changed nets on M2 to M7 and writes build/qrd_eco. Each run below started
from the same release 1.1 top, rebuilt from a1751a9. A stage run takes
about two minutes at 4 threads, and a second run of the final stage gave
a byte-identical DEF.

Runs
----

20a. Each gate took the nearest free spare of its plain cell (NAND2, NOR2,
XOR2), in the order of the logic. The nine bits then needed the XOR2 of
nine clusters, and the gates of id_read were strung over corner_03,
corner_12, corner_13 and corner_11. On the flow's extraction the read data
paths lost up to 510 ps against release 1.1:

::

   19.5  308.4  178.0 1207.5 ^ _40766_/Y (AO32x1_ASAP7_75t_R)
   18.5  316.1  210.5 1418.0 ^ spare_corner_23_xor2/Y (XOR2x1_ASAP7_75t_R)
                       -27.5   slack (VIOLATED)   u_reg_port.read_data[28] D, func, SS

The release's AO32 and the spare XOR2 each drove 145 um to corner_23 and
back, over the 300 ps slew margin, and the far load on the AND4 of the
high address bits slowed every read path.

20b. AOI21 and OAI21 served as NOR2 and NAND2 too, so that the address
logic fitted into corner_04 and corner_03. Setup through the bits rose to
+116 ps and more, but the drop_seen logic fell to corner_13, corner_24 and
gap_04, and its loop kept only +27 ps, since drop arrives late from the
router. The plan was then written out by cluster (specification), with
the drop_seen register and its logic in corner_14 beside drop's route.

20c, commit e21bf68, the plan as reviewed. The stage connected 25 spares
in seven clusters and rerouted 31 release nets and 25 new ones, with no
router violation. On the flow's extraction the patch's paths keep at least
+133.6 ps of setup at SS and +66.1 ps of hold at FF. The joined leaf,
clknet_leaf_118_clock_delay_net_0, went from 18 to 19 registers, its
spread from 0.9 to 1.5 ps at SS and from 1.0 to 1.6 ps at FF. A sign-off
run of timing and frozen on this layout, with a scratch configuration,
passed all of them:

::

   PASS  frozen       9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   figures: setup_slack_ns=0.040039 hold_slack_ns=0.005164
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 57

The clock comparison (``make eco-clock-check``) found every engine, the
port registers and the register skew within 0.1 ps of release 1.1 at SS
and FF. Equivalence proved the ECO's netlist equal to the patched RTL,
and the scan shift passed through all 72 chains with chain 5 at 845 flops.

20d, commit c352731, the release run: ``make signoff SIGNOFF_RUN="signoff
run -j 6 --record"`` in a fresh clone with build/ empty, 126 minutes. It
rebuilt both levels of release 1.1 and the ECO'd top, and the sign-off
command ended in SIGNOFF PASS on all three: the engine with 27 checks,
release 1.1's top with 28 and release 1.2's top with 29 (in a clone with
no lock beside it, and with --record, so lock and record were not
applicable). The project's checks passed on both tops: scan shift through
all 72 chains (chain 5 at 845 flops on release 1.2), the four-state reset
check, flat timing in all eight placements, the 13 targets, and on
release 1.2 the clock comparison and equivalence with the patched RTL.
runs/signoff.csv was recorded from it. The ECO stage rebuilt the same
layout as 20c.

Before and after
----------------

From the sign-off reports of 20d, release 1.1's top against release 1.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 top
     - Release 1.2 top
   * - setup at SS, func and bist
     - +40.0 ps
     - +40.0 ps
   * - hold at FF
     - +5.2 ps
     - +5.2 ps
   * - clock slew at TT
     - 55.4 ps
     - 55.4 ps
   * - register skew, port skew
     - 80.5 ps, 40.7 ps
     - 80.5 ps, 40.7 ps
   * - nets rerouted
     - none
     - 57 (goal at most 112)
   * - cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - signal wire length
     - 1,254,656 um
     - 1,257,108 um
   * - spares used
     - none
     - 25: 7 XOR2, 5 NOR2, 4 AOI21, 2 NAND2, 2 OAI21, 3 INVx2, 1 BUFx12f, 1 SDFHx1
   * - power of the sustained workload, func, TT
     - 145.77 mW
     - 145.77 mW
   * - IR drop of the top, VSS
     - 1.00%
     - 1.00%

Not checked: the worst slew pin of release 1.2 was not read out of the
electrical report apart from its pass (19 of 19 items, limit 320 ps); the
300 ps margin rests on 20c's flow figures. The command's release bars
(``--release``) were not run on release 1.2.
