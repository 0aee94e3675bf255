Run 018: count bits kept, clock pads re-balanced after global routing, launch-register hold swaps, revision A1
==============================================================================================================

This run takes run 017's RTL (``1a8ef6c``, whose synthesis was reused, since its inputs were unchanged) through the flow from the floorplan with the flow of ``0a6c88b`` up to detailed routing and of ``e09187f`` and later for the ECO and final stages (the ECO's scripts are unchanged from ``e09187f`` on, and the sizing step is off), on eight threads up to global routing and eleven in detailed routing. Revision A1 was then built from its final database with the ECO routing of ``b2c98d9``.

What changed against run 017
----------------------------

- The floorplan hook keeps the write-back count's unread bits (FLW-1093: 3 nets kept), so revision A1's first change is one AO21.
- After global routing the balance pads in front of the 532 leaf roots are chosen again on global-route arrivals (``flow/clock_rebalance.tcl``), and the stage's repair runs again after them. Its first try stopped on its own check, because the incremental router gave 19 neighbouring nets new guides (3 of them clock nets); that is now a warning (``0a6c88b``), while a moved cell or an unrouted changed net still stops the stage.
- The ECO's hold swaps may slow the launch register itself where no gate on a short path can give the delay, and a slew pass swaps drivers of pins within 5% of the 320 ps limit (``e09187f``). On run 017's routed database this took hold from -0.05 to +10.0 ps in the flow's view, and sign-off's slack check passed there (hold +9.6 ps at FF, setup +14.8 ps).
- Not taken: the sizing step after the swaps (``ECO_SIZING``). On run 017 it closed the two slew pins, but sign-off's routing check then found 30 violations between the rerouted nets and their neighbours (``239458d``).

Floorplan to global routing
---------------------------

- Floorplan: 1.4 minutes; placement 15 minutes, with 34 scan port buffers, 34 scan input delay buffers and 124 spare groups (2.63% of 17,645 um2 of cells).
- The clock tree: 90 clock gates split into 329, 469 gates and 907 ungated registers under the trunk and H-tree, 532 leaf roots, 1,000 balance buffers at a target of 338.8 ps (run 017: 863 at 335.4 ps). The repair left setup at +39.96 ps and hold at +5.24 ps in the flow's view, with 5,313 hold buffers (run 017: 4,754). 13.3 minutes.
- Global routing ended without overflow (M2 46.2%, M3 41.8%, 1,539,371 um). Repair with the 25% slew margin fixed 300 slew violations with 531 buffers; setup repair resized 277 cells (229 Vt swaps) and inserted 97 buffers, hold took 624 buffers.
- The re-balance on global-route arrivals (FLW-0967 to FLW-0969): the latest leaf mean was 411.6 ps against a target of 386.4 ps; three rounds added 566 pads and removed 41, leaving the leaf means between 358.5 and 404.0 ps. The repair after it inserted 8 buffers and 616 hold buffers and resized 214 cells. The stage ended at +39.97 ps of setup and +7.87 ps of hold in the flow's view (run 017: +15.04 ps of setup), 57% utilisation, 39.4 minutes.

Detailed routing
----------------

Ten passes, 2 hours 54 minutes of routing on eleven threads (2 hours 59 minutes for the stage), peak 39.8 GB. A clean-checkout CI run (31.5 minutes) ran beside its third pass. 1,274,606 um of wire (M2 267,137, M3 422,928, M4 278,799, M5 141,845, M6 137,449, M7 26,446) and 1,746,938 vias.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 67,672
     - 36.5
   * - 1
     - 13,359
     - 53.4
   * - 2
     - 10,433
     - 45.0
   * - 3
     - 603
     - 25.1
   * - 4
     - 49
     - 4.5
   * - 5
     - 5
     - 4.8
   * - 6
     - 4
     - 1.2
   * - 7
     - 2
     - 0.4
   * - 8
     - 2
     - 0.3
   * - 9
     - 0
     - 2.9

ECO and final database
----------------------

With the routed wires extracted in a session of their own, the flow's view read setup +23.25 ps and hold +2.11 ps before any swap. No setup swap was needed. The slew pass found 84 pins over 304 ps on 2 nets and swapped both drivers one flavour faster; 83 pins of one net stayed over 304 ps, its driver then being SL. The hold passes swapped 161 cells, launch registers among them, and left 7 endpoints under the 10 ps margin with no swap possible (least +3.96 ps). The ECO check passed (162 cells swapped, each a flavour of the same outline and pins). ECO and final database together took 12.7 minutes.

.. code-block:: text

    eco before:
    worst slack max 23.25
    worst slack min 2.11
    [INFO FLW-0988] eco: 0 cells swapped to a faster flavour for setup
    eco slew pass 1: 84 pins over 304 ps, 2 drivers, 2 swaps
    eco slew pass 2: 83 pins over 304 ps, 1 drivers, 0 swaps
    [INFO FLW-0987] eco: 161 cells swapped to a slower flavour for hold
    [INFO FLW-0985] eco check: 162 cells swapped, every one a flavour of the same outline and pins
    eco after:
    worst slack min 3.96

Sign-off of A0
--------------

``signoff run signoff/acc_engine.toml --out build/signoff/acc_engine -j 8 --record`` on the final database, 45 minutes, beside A1's ECO: SIGNOFF FAIL with 26 checks passing. Lock, design, bench, coverage, mutants, gate-level runs (24 of 24), size, equivalence with synthesis, the comparison with the RTL, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, SDC, constraints, exceptions and goals pass. Electrical is open under its pending row, and slack failed only because its pending row (run 017's hold miss) had nothing left to cover; the row is removed.

.. code-block:: text

    OPEN  electrical   7 of 13 items passed, 872 s
            fail slew/func/SS: 32 pins over; worst u_cache/u_crossbar/_12749_/A 0.3271 ns (at most 0.32), ...
            fail slew/func/TT: 44 pins over; worst u_cache/u_crossbar/_12749_/A 0.3301 ns (at most 0.32), ...
            fail slew/func/FF: 77 pins over; worst u_cache/u_crossbar/_12749_/A 0.3633 ns (at most 0.32), ...
            (the same in mode shift)
    FAIL  slack        36 of 37 items passed, 876 s
            fail pending/*: nothing fails under the pending row acc_engine:slack: remove the row
    PASS  ir           2 of 2 items passed, 784 s   (VSS 2.49 %, 17.4 mV; VDD 2.09 %)
    PASS  routing      5 of 5 items passed, 2673 s
    PASS  drc          3 of 3 items passed, 1214 s
    PASS  lvs          7 of 7 items passed, 526 s
    figures: ... power_mw=167.66 period_ns=1.142 setup_slack_ns=0.023249 hold_slack_ns=0.010003 ...
    SIGNOFF FAIL acc_engine (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every pin over the slew limit is a load of one net, ``u_cache/u_crossbar/net19797``, which the placement repair's buffer ``place19829`` (BUFx10, SL) drives to 150 loads. Neither the Liberty nor the constraints limit fanout, so no repair split the net; the ECO's slew pass could not make the buffer faster, and the sizing step is off. A fanout limit for the flow's repair is the next fix.

Our own checks on A0
--------------------

``make own-checks`` on the final database (28 minutes):

.. code-block:: text

    SLVT share of cells (%)                  18.679 <= 35                        PASS
    flops behind clock gates (%)             95.122 >= 90                        PASS
    spare area (% of other cells)             2.396 >= 2                         PASS
    farthest cell from a spare (um)          16.118 <= 20                        PASS
    core_clk insertion SS (ps)              351.511 <= 350                       FAIL
    core_clk skew SS (ps)                    61.782 <= 80                        PASS
    macro clock lead, least SS (ps)          45.607 >= 0                         PASS
    core_clk insertion TT (ps)              294.997 <= 350                       PASS
    core_clk skew TT (ps)                    62.038 <= 80                        PASS
    macro clock lead, least TT (ps)          30.326 >= 0                         PASS
    core_clk insertion FF (ps)              268.150 <= 350                       PASS
    core_clk skew FF (ps)                    65.018 <= 80                        PASS
    macro clock lead, least FF (ps)          22.273 >= 0                         PASS
    SCAN PASS          (17 chains, 16 x 1,152 to 1,153 and 1 x 224 flops, 1,249 cycles)
    RESET PASS: control outputs known for 400 core cycles after the release   (RTL and netlist)
    run          power_mw   macro_mw   cells_mw  window_ns
    full load     167.658    111.703     55.955       7432
    idle          118.828    109.692      9.136       5709
    IDLE POWER FAIL: 16.3% is over 15%
    [INFO FLW-0996] eco check test: g_lane\[0\].u_lane/_2880_ at INVx2 refused, as it should be

The re-balance closed skew (80.3 ps at SS in run 017, 61.8 now) but raised insertion at SS by 7.1 ps to 351.5, 1.5 ps over the bar: it pads every leaf root toward the lowest mean that the latest one allows, and has no bound on insertion. Idle standard-cell power rose from 13.3% (run 016) to 16.3%, with 1,525 balance pads against 614; which of them toggle in the idle window was not read. Both stand in ``signoff/pending``.

Revision A1
-----------

``make a1-layout`` on run 018's final database at ``b2c98d9`` (58 minutes; a first try at the same commit was killed for memory in the router's checker, beside A0's sign-off):

.. code-block:: text

    [INFO FLW-1002] eco: 1 spare gates (spare_13_23), 5 nets to route
    [INFO FLW-1050] eco route round 1: 5 nets, 168 s in all, 39.2 s routing, peak 4.27 GB
    [INFO FLW-1056] eco check: 0 violations within 23.1 x 14.3 um, 0 nets in them, 11 s
    [INFO FLW-1028] eco: flag spare_28_38 on clock leaf clknet_1_1__leaf_clock_ungated__net23610
    [INFO FLW-1022] eco: flag joins the chain between u_iterator/u_word_queue/entry\[468\]$_DFF_P_ and u_iterator/u_word_queue/entry\[494\]$_DFF_P_, 4.9 um of detour
    [INFO FLW-1021] eco: 10 spare gates and the flag flop (spare_28_38 spare_3_12 spare_28_15 spare_28_16 spare_28_14 spare_28_23 spare_28_18 spare_3_5 spare_3_11 spare_3_10 spare_3_21), 24 nets to route
    [INFO FLW-1050] eco route round 1: 24 nets, 603 s in all, 498.1 s routing, peak 7.46 GB
    [INFO FLW-1050] eco route round 2: 26 nets, 674 s in all, 566.1 s routing, peak 7.47 GB
    [INFO FLW-1050] eco route round 3: 27 nets, 529 s in all, 434.0 s routing, peak 7.47 GB
    [INFO FLW-1056] eco check: 19 violations within 147.5 x 109.9 um, 18 nets in them, 127 s
    [INFO FLW-1050] eco route round 1: 38 nets, 320 s in all, 197.6 s routing, peak 5.24 GB
    [INFO FLW-1050] eco route round 2: 39 nets, 238 s in all, 112.4 s routing, peak 5.13 GB
    [INFO FLW-1056] eco check: 19 violations within 147.5 x 118.3 um, 18 nets in them, 154 s
    [WARNING FLW-1055] eco route: the router's checker still finds violations on 18 nets after 2 passes

Change 1 is the planned single AO21 (count bit 3 or bits 2 and 1), its route clean in the router's checker. Change 2 used 10 gates and the spare scan flop, which A0 already clocks from an ungated leaf; the scratch router released three held nets over its rounds, one of them a clock leaf net. The router's checker then found 19 violations that involve the changed nets, and routing the 18 nets in them again left 19: the held wires are special wiring in the scratch session, and the router does not keep corner spacing to them. This is the open item of the ECO method.

Checks run on A1:

.. code-block:: text

    signoff run signoff/acc_engine_a1.toml --only frozen,equiv,slack,electrical,gatesim -j 8
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  frozen       6 of 6 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 504 s
    FAIL  electrical   7 of 13 items passed, 710 s
            fail slew/func/SS: 37 pins over; worst spare_3_11/A 0.6593 ns (at most 0.32), u_iterator/u_word_queue/entry[494]$_DFF_P_/SI 0.5832 ns (at most 0.32)
            fail slew/func/TT: 49 pins over; worst spare_3_11/A 0.4783 ns (at most 0.32), ...
            fail slew/func/FF: 78 pins over; worst spare_3_11/A 0.3952 ns (at most 0.32), u_cache/u_crossbar/_12749_/A 0.3633 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 714 s
    figures: period_ns=1.142 setup_slack_ns=0.023324 hold_slack_ns=0.003363

    make a1-checks (spare cells from the ECO logs)
    ready limit      1 spare cells (at most 30)  pass
    overflow flag   11 spare cells (at most 30)  pass
    A1 CHECK PASS

    make gds-compare, A0 against A1 (357 s, 1.5 GB)
    19/0    M1 drawing        yes        2454742     2454756        0       0.0000      0     0.0000
    20/0    M2 drawing        no         2321294     2321665       89       0.4501    200     1.8950
    21/0    V1 drawing        no         1059699     1059713        4       0.0013     18     0.0058
    placed instances: 350390 in A, 350390 in B, 0 removed or moved, 0 added or moved
    changed from V1 up: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7 (drawing)
    GDS COMPARE PASS: nothing below V1 changed and every placed instance is where it was

    make scan-shift on A1's final database
    17 chains, 18666 scan flops stitched, 123 spare scan flops outside; chain 4 holds 1,153 flops with the flag
    SCAN PASS

Setup and hold pass on A1. Data slew adds 5 pins at SS to A0's 32: change 2 drives its nets with x1 spare gates and the spare flop's QN from the lanes' spare group (``spare_28``) to the read leg in the registers' group (``spare_3``), and the flag's scan output to the next chain flop, with no spare buffer on them (worst 659.3 ps at ``spare_3_11/A``). That is a new miss of A1 against A0, and the ECO script needs spare buffers on those nets.

M1 has 14 more polygons in A1, the M1 enclosures of new V1 vias on cell pins, which lie inside the pins' shapes: the XOR of M1 is empty. Before this run, sign-off's bench, coverage and mutants passed on A1's RTL with A1's configuration (twelve runs, ``writeback_limit`` and ``overflow_flag`` among them). Not run on A1: routing, DRC, LVS, IR drop, power, the comparison with the RTL, structure, crossings, the layout checks, the views and ``signoff run --release``; A1 is not signed off, and no release was made.

The spare-cell map (``doc/spare_cells.rst``) is now drawn from run 018's final database with A1's used cells marked (12 cells in 3 groups).
