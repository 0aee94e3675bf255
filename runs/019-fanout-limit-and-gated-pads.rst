Run 019: fanout limit at placement, third-level clock clones, balance pads behind clock gates
=============================================================================================

This run takes run 017's RTL (``1a8ef6c``, synthesis and floorplan reused, since their inputs were unchanged) from placement to the final database with the flow of ``430a08e``, on eight threads up to global routing and eleven in detailed routing. It was started to close the three misses that run 018 left: data slew on one 150-load net, clock insertion 1.5 ps over 350 ps at SS, and idle standard-cell power at 16.3% of full load.

Diagnosis on run 018
--------------------

- Data slew. The 150-load crossbar net ``u_cache/u_crossbar/net19797`` already stands in the database after timing-driven global placement, driven by ``place19829`` (BUFx10). At the placement repair only three nets had more than 100 loads (150, 110 and 105), and 212 had more than 64. Neither the Liberty nor the constraints limit fanout, so no repair split it.
- Insertion and pads. From run 018's final database and sign-off's SS parasitics, for each of the 532 leaf roots: the arrival at the root's H-tree tap ranged from 208 to 282 ps (90% below 243 ps), and the leaf below the root took 50 to 82 ps. Every root that set the balance target sat under one third-level H-tree net over the lanes, ``clock_htree_3__net23593``. That net drove four tap buffers and the three clones added beside crowded taps, and had 118.9 ps of slew at its far taps against 25 to 75 ps on the other tree nets on those paths; from its buffer's input to the taps' inputs took 62.5 ps against 35.0 ps on the next third-level net. The re-balance pads every other root up to the latest, so this one net set the insertion delay and most of the 1,525 pads.

  .. code-block:: text

      g_lane[0].u_lane/delayed_gate/u_gate  ICGx4  in-arr 281.0 slew  61.5  net clock_htree_5__net23595  fanout 12
      clock_htree_5_23627                   BUFx16f in-arr 230.4 slew 118.9  net clock_htree_3__net23593  fanout 7
      clock_htree_3_23625                   BUFx16f in-arr 167.9 slew  25.5  net clock_htree_2__net23592  fanout 3
      ...
      u_cache/u_crossbar/g_bank[13].u_data_gate/u_gate (another branch)
      clock_htree_5_23631                   BUFx16f in-arr 202.5 slew  40.9  net clock_htree_3__net23598  fanout 6

- Idle power. Of the idle run's 9.1 mW of standard-cell power (TT, per instance from the sign-off power run's table), the 1,525 BUFx2 balance pads drew 2.5 mW, the same as at full load: every pad stood in front of its root, so every pad toggled in every cycle. Leakage of all standard cells was 0.7 mW, so flavour swaps could not close the gap. The gates' enables had 229 to 860 ps of setup slack at SS on the latest roots.

What changed
------------

- ``flow/before_resize.tcl`` (``9c4f783``): the placement repair splits nets of more than 100 loads, a limit set in that stage's session only. It found 3 fanout violations and inserted 199 buffers in 90 nets in all (slew included).
- ``flow/clock_tree.tcl`` (``1aeda13``): a third-level H-tree net with more than four loads gets clones of its buffer beside it, fed from the same net, each driving a group of its loads by location (8 clones).
- ``flow/clock_pads.tcl``, shared by the clock tree and global routing stages: a gate's pads go behind it, between its output and its leaf tree, where its enable keeps 60 ps of setup slack after the pads' delay, and in front of it otherwise. Cluster buffers over ungated registers keep their pads in front.
- ``flow/before_global_route.tcl`` (``430a08e``): the tree stage now makes pad nets without a rule, so the hook stops the stage only when no tree net carries the double-spacing rule. The first global routing of this run stopped there (FLW-0984) before routing anything.

Placement to global routing
---------------------------

Placement took 23 minutes; the sign-off view of the placed database read setup +0.2 ps at SS. The clock tree stage split 90 gates into 326, added 17 buffers beside crowded taps and 8 beside crowded third-level buffers, and placed 795 pads at 529 leaf roots against a target of 335.8 ps, 563 of them behind gates (run 018: 1,000 at 338.8 ps, all in front). The repair after it left setup at +34.13 ps and hold at +3.57 ps in the flow's view with 6,181 hold buffers (run 018: 5,313), 17 minutes.

Global routing ended without overflow (M2 46.4%, M3 41.9%, 1,544,320 um). The re-balance started from a latest leaf mean of 388.1 ps and a target of 377.2 ps (run 018: 411.6 and 386.4), added 432 pads and removed 9 (run 018: 566 and 41), and left the leaf means between 348.6 and 379.8 ps (run 018: 358.5 to 404.0). With the tree stage's, 1,218 pads stand in the tree, 910 of them behind gates. No other net got new guides (run 018: 19). The stage ended at +41.36 ps of setup and +9.74 ps of hold in the flow's view, 57% utilisation, 46.8 minutes.

.. code-block:: text

    [INFO FLW-1114] 8 buffers added beside crowded third-level buffers
    [INFO FLW-0964] 795 balance buffers at 529 leaf roots, 563 of them behind clock gates
    [INFO FLW-0967] 529 leaf roots, latest mean 388.1 ps, target 377.2 ps, typical pad 21.3 ps
    [INFO FLW-0969] rebalanced: 432 pads added, 9 removed, 910 behind clock gates, leaf means 348.6 to 379.8 ps
    [INFO FLW-1111] 0 other cells moved, 0 other nets rerouted, 0 changed nets without a route
    worst slack max 41.36
    worst slack min 9.74

Detailed routing
----------------

Eleven passes, 3 hours 46 minutes of routing on eleven threads (3 hours 51 minutes for the stage), peak 40.0 GB, started at once from the global-routing database. Pass 0 took about an hour (run 018: 36.5 minutes), the first passes running beside a bench job on four threads. 1,275,751 um of wire (M2 267,614, M3 423,383, M4 279,721, M5 142,583, M6 136,029, M7 26,419) and 1,757,915 vias.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it (run 018)
   * - 0
     - 67,143 (67,672)
   * - 1
     - 13,315 (13,359)
   * - 2
     - 10,918 (10,433)
   * - 3
     - 693 (603)
   * - 4
     - 73 (49)
   * - 5
     - 33 (5)
   * - 6
     - 31 (4)
   * - 7
     - 27 (2)
   * - 8
     - 27 (2)
   * - 9
     - 27 (0)
   * - 10
     - 0 (run 018 stopped after pass 9)

Unlike run 018's, the router went on at 27 violations for three passes before it cleared them in an eleventh pass of 9.6 minutes.

ECO and final database
----------------------

With the routed wires extracted, the flow's view read setup +21.95 ps and hold -11.14 ps before any swap, on scan-input paths that it times with ``scan_en`` free (run 018: +2.11 ps). The slew pass swapped 6 drivers and left 38 pins over 304 ps on 2 drivers that were already SL. The hold passes swapped 147 cells and left 5 endpoints under the 10 ps margin with no swap possible, the worst at -9.17 ps on ``u_miss/g_buffer[1].line_register[17]`` SI. ECO and final database together took 15 minutes.

Checks on the final database
----------------------------

These ran at once on the final database: ``signoff run signoff/acc_engine.toml --only slack,electrical -j 6`` (17 minutes), ``make layout-checks`` and ``make idle-power``. The rest of the sign-off command has not run on run 019.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 516 s
    OPEN  electrical   9 of 13 items passed, 515 s
            fail slew/func/SS: 7 pins over; worst u_cache/u_crossbar/_11354_/A1 0.3229 ns (at most 0.32), u_cache/u_crossbar/_11322_/A1 0.3228 ns
            fail slew/func/FF: 3 pins over; worst u_iterator/u_word_queue/place22798/A 0.3216 ns (at most 0.32), u_iterator/u_word_queue/place22799/A 0.3213 ns
            (TT passes, worst 314.9 ps; the same in mode shift)
    figures: period_ns=1.142 setup_slack_ns=0.021947 hold_slack_ns=0.008803

    SLVT share of cells (%)                  18.495 <= 35                        PASS
    flops behind clock gates (%)             95.122 >= 90                        PASS
    spare area (% of other cells)             2.391 >= 2                         PASS
    farthest cell from a spare (um)          16.118 <= 20                        PASS
    core_clk insertion SS (ps)              335.151 <= 350                       PASS
    core_clk skew SS (ps)                    58.384 <= 80                        PASS
    macro clock lead, least SS (ps)          34.648 >= 0                         PASS
    core_clk insertion TT (ps)              275.745 <= 350                       PASS
    core_clk skew TT (ps)                    51.094 <= 80                        PASS
    macro clock lead, least TT (ps)          23.748 >= 0                         PASS
    core_clk insertion FF (ps)              248.529 <= 350                       PASS
    core_clk skew FF (ps)                    52.420 <= 80                        PASS
    macro clock lead, least FF (ps)          13.349 >= 0                         PASS

Sign-off's hold at FF is +8.8 ps in both modes, so the flow view's scan-input paths pass there. The 150-load net is gone: the slew misses fell from 32 pins at SS (worst 327.1 ps), 44 at TT and 77 at FF to 7 at SS (worst 322.9 ps, crossbar inputs), none at TT and 3 at FF (321.6 ps, word queue buffers), each within 3 ps of the limit, on nets whose drivers the ECO could not make faster. Insertion at SS fell from 351.5 to 335.2 ps and skew from 61.8 to 58.4 ps.

Idle power: ``make idle-power`` on the final database reads 13.8% of full load (7.6 mW against 55.1 mW of standard-cell power at TT), which passes (run 018: 16.3%, 9.1 against 56.0 mW).

.. code-block:: text

    run          power_mw   macro_mw   cells_mw  window_ns
    full load     166.811    111.699     55.112       7432
    idle          117.294    109.692      7.602       5709
    idle standard-cell power is 13.8% of full load, limit 15%
    IDLE POWER PASS

Whole sign-off
--------------

The next session ran the whole command on the same final database, ``signoff run signoff/acc_engine.toml -j 8 --record`` at ``86fe99e`` (41 minutes), and ``make own-checks`` beside it. The verdict is SIGNOFF OPEN: 27 checks pass, and only ``electrical`` is open, with the same 7 pins at SS and 3 at FF as above, which are in ``signoff/pending``. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1124 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  routing      5 of 5 items passed, 2440 s
    PASS  ir           2 of 2 items passed, 979 s
    PASS  power        4 of 4 items passed, 761 s
    PASS  equiv        6 of 6 items passed, 198 s
    PASS  slack        36 of 36 items passed, 743 s
    SIGNOFF OPEN acc_engine (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ir_drop_pct=2.494 power_mw=166.81 router_violations=0 drc_violations=0 wire_length_um=1.2758e+06
             setup_slack_ns=0.021947 hold_slack_ns=0.008803 clock_skew_ns=0.03868 cell_area_um2=19896

``make own-checks`` passed every part: the layout checks as above, the scan shift through all 17 chains of the final netlist (16 core chains of 1,152 or 1,153 flops, the ring chain of 224), the four-state reset check on the RTL and on the final netlist, idle power at 13.8%, and the ECO check's test on bad inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 018
     - Run 019
   * - Setup at SS, sign-off
     - +23.2 ps
     - +21.9 ps
   * - Hold at FF, sign-off
     - +10.0 ps
     - +8.8 ps
   * - Data slew over 320 ps, SS / TT / FF
     - 32 / 44 / 77 pins, worst 363.3 ps
     - 7 / 0 / 3 pins, worst 322.9 ps
   * - Insertion at SS / TT / FF
     - 351.5 / 295.0 / 268.2 ps
     - 335.2 / 275.7 / 248.5 ps
   * - Skew at SS / TT / FF
     - 61.8 / 62.0 / 65.0 ps
     - 58.4 / 51.1 / 52.4 ps
   * - Balance pads, behind gates
     - 1,525, none
     - 1,218, 910
   * - Idle standard-cell power
     - 16.3%
     - 13.8%
   * - Detailed routing
     - 10 passes, 2 h 54 min
     - 11 passes, 3 h 46 min

The whole sign-off and our own checks have since run on this database (above). Data slew stays open on 10 pins within 3 ps of the limit.

