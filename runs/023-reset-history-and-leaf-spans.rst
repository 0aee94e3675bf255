Run 023: reset history and clock leaf spans
===========================================

This run lays out the RTL of ``205b211`` from synthesis to the final database, with two changes to the clock tree stage of the same commit, and takes it through the whole sign-off command. Synthesis, floorplan, placement, the tree and global routing ran on eight threads; detailed routing on fourteen (``8076276``), with the ECO router change of ``0ba48d4`` in the flow. The stages up to global routing were first run at ``2b0c6a7`` and then again from an empty build folder at ``8076276``, and gave the same figures both times (133,203 cells, 1,544,106 um of global route, the same slack).

What changed
------------

- RTL (design review U5): the reset unit's overlap counter, which had no reset and stayed unknown in four-state simulation through a cold reset, is now a 23-stage history of the both-low term. A cold reset fills it with ones from any state, and ``axi_reset`` rises at the same edge as with the counter. ``make reset-x-rtl`` passes on it (it failed on the counter, run 022) and now runs with the unit benches, so CI runs it. ``make unit`` and ``make test`` pass (bench 16 of 16, mutants, coverage).
- Clock gate split (``flow/clock_tree.tcl``): a gate group whose registers leave an empty gap of more than 15 um along its longer side is cut at that gap. Run 022's 31 slow clock pins hung from two gate clones of the iterator that each clocked two bunches of registers 20 and 24 um apart, with the leaf buffers of the far bunch beside the gate. On run 021's placed database the rule gives 486 groups from 230 gates, against 457.
- Leaf buffers (``flow/after_clock_tree.tcl``): a tree-builder leaf buffer more than 10 um from its registers' centroid is moved there with its dummy loads, before the leaf balance; the detailed placement after repair legalises them. In a trial tree on run 021's placed database with the new split, 21 of 2,154 leaf buffers stood that far (the farthest 31.7 um from its five registers), and none after the move.

Synthesis and placement
-----------------------

133,203 cells synthesised (run 021: 132,602). The placement checks in both modes pass.

Clock tree and global routing
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 022
     - Run 023
   * - Gates split; leaf buffers moved
     - (gap rule not in the flow)
     - 106 gates into 362; 20 leaf buffers moved
   * - Tree target, balance buffers (behind gates)
     - 331.0 ps, 633 (471)
     - 334.6 ps, 883 (607)
   * - Hold buffers at the tree stage
     - 6,139
     - 6,247
   * - Setup and hold after the tree stage (flow view)
     - +32.17 / +7.20 ps
     - +37.39 / +7.09 ps
   * - Overflow, wire after global routing
     - 0, 1,560,922 um
     - 0, 1,544,106 um
   * - M2, M3 use
     - 46.4%, 42.1%
     - 46.6%, 41.3%
   * - Re-balance: latest leaf mean, target; pads added / removed
     - (not recorded here); 255 / 38
     - 390.9 ps, 379.0 ps; 654 / 7
   * - Leaf means after the re-balance
     - 337.2 to 364.6 ps
     - 357.3 to 379.2 ps
   * - Setup and hold after global routing (flow view)
     - +36.73 / +9.82 ps
     - +34.89 / +6.43 ps

The tree stage took 16.6 minutes and global routing 45 minutes (peak 8.4 GB); global routing's repair inserted 701 and then 467 hold buffers.

Clock slew at global routing
----------------------------

A timing session on each global-routed database (global-route parasitics, the flow's slow corner; ``slew_max`` of every register clock pin) reads:

- run 022: worst 123.5 ps at ``u_iterator/packet_inner_count[8]`` and the other ten flops of that leaf, then 93.6 ps on ``u_iterator/table_read_data``, the same pins that failed sign-off's clock slew at TT on run 022's final database, so this estimate finds them;
- run 023: worst 29.1 ps (``spare_17_38``), with no register clock pin near the 60 ps limit.

Clock gates' own CLK pins, which the H-tree taps drive, read up to 100.7 ps in run 023 and 91.2 ps in run 022 in the same sessions; sign-off's clock slew item counts register pins (18,832 in run 022) and did not count these.

Insertion
---------

The re-balance pads every leaf up to the latest one, which is now ``g_lane[2].u_lane/delayed_gate/u_gate_clone1`` (58 registers, 379.0 ps mean at global routing): its clock input arrives at 301.0 ps (278.5 ps for the clone of that name in run 022, which had 44 registers) and its tree has eight leaf buffers under one root buffer. Run 022 went from 364.6 ps at global routing to 325.9 ps of insertion at SS in our final layout check; if run 023 moves by as much, its insertion would be about 340 ps against the 350 ps limit. This is an estimate, not a measurement.

Revision A1 trial on run 022
----------------------------

To see whether A1 can be built now, ``make a1-layout``'s steps ran by hand on run 022's final database (its folder outside the build, six threads), with the router's check of ``6e1de1c`` (tiles along the ECO's wires instead of one box over every changed pin). Before that commit, a 148 x 110 um box on run 022's database passed the 32 GB that a trial allowed it; a 30 x 30 um box takes 5.5 GB.

- Change 1: one AO21 in ``spare_79``, routed in 172 s; the check took 31 s and found 2 violations on 3 nets, and after the second pass 2 remain (the check's limit of two passes).
- Change 2: four routing rounds as in run 022 (653 s for the third, 466 s for the fourth, peak 6.7 GB); the check then took 245 s and found 19 violations on 19 nets, where run 022's A1 build had been stopped by the kernel at 40.5 GB. The second pass stopped in the scratch router: a via of ``u_cache/u_line_table/net22684``, a neighbour that the check had released, stands too close to ``net22685``'s M2 and has no M1 pin to move into (FLW-1049).

So the memory limit is gone, and A1's change 2 then stopped in the second routing pass. ``0ba48d4`` leaves such a via in place for the router's check to judge.

.. image:: 023-global-route.png

Detailed routing and final database
-----------------------------------

Detailed routing took 2 hours 47 minutes on fourteen threads (run 022: 3 hours 38 minutes on eleven), with a peak of 40.9 GB:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Pass
     - Time (min)
     - Violations after it
   * - 0
     - 31.7
     - 67,809
   * - 1
     - 55.8
     - 12,613
   * - 2
     - 41.7
     - 10,522
   * - 3
     - 18.9
     - 485
   * - 4 to 7
     - 14.3
     - 49, 8, 8, 0

The wire is 1,278,558 um (M2 269,877, M3 418,414, M4 285,641, M5 139,950, M6 137,032, M7 27,641) with 1,764,847 vias.

With the routed wires extracted, the flow's view read setup +16.04 ps and hold +4.34 ps before any swap (run 022: +25.30 and -2.30 ps). No setup swap was needed, the slew pass swapped one driver and left 3 pins over the flow's 304 ps, and the hold passes swapped 138 cells, after which the flow's view read hold +9.21 ps. The final report gives setup +16.04 ps and 35,950 um2 of design area at 58% utilisation. The ECO and the final database took 17 minutes.

.. image:: 023-final.png

Sign-off
--------

``signoff run signoff/acc_engine.toml --out build/signoff/acc_engine -j 8 --record`` on the final database, at ``8076276`` with its pending rows, took 42 minutes beside our own checks and the A1 build. It gives SIGNOFF FAIL with 27 groups passing. The one failing group is clocks, and only because of the two pending rows of run 022's clock slew, under which nothing fails now::

    FAIL  clocks       16 of 18 items passed, 2074 s
            fail pending/slew/func/TT: nothing fails under the pending row acc_engine:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row acc_engine:clocks:slew/shift/TT: remove the row

The worst clock slew is 25.2 ps (run 022: 111.97 ps), so the gap rule and the leaf moves mended item 6. The two rows are removed at this commit, and ``signoff run signoff/acc_engine.toml --only clocks --out build/signoff/clocks -j 8`` on the same database then gives ``PASS  clocks  16 of 16 items passed`` (30 minutes). ``runs/signoff.csv`` holds the whole run's figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 022
     - Run 023
   * - Setup at SS, hold at FF (both modes)
     - +25.3 ps, +9.9 ps
     - +16.0 ps, +8.8 ps
   * - Worst clock slew (limit 60 ps)
     - 111.97 ps, 31 pins over
     - 25.2 ps
   * - Data slew, routing, DRC, LVS
     - pass
     - pass (electrical 13 of 13, no router violation, DRC 0)
   * - Static IR drop
     - 2.51%
     - 2.55%
   * - Power on the workload run
     - 166.6 mW
     - 167.5 mW (111.6 mW of it the macros)
   * - Cell area, wire
     - 19,940 um2, 1,288,939 um
     - 20,112 um2, 1,278,558 um

Our own checks
--------------

``make -k own-checks`` on the final database passes (exit 0):

- layout checks: insertion 331.8 ps at SS, 270.1 at TT and 242.1 at FF against 350 ps; skew 48.1, 41.5 and 43.3 ps against 80 ps; SLVT 19.0%; 94.9% of flops behind clock gates; spares 2.37% of the other cells, farthest cell 16.2 um; least macro clock lead 28.8, 16.4 and 9.8 ps. The insertion estimate from global routing (about 340 ps) was 8 ps high.
- scan shift: 17 chains, 18,716 flops, SCAN PASS.
- four-state reset check on the RTL and on the final netlist: RESET PASS (run 022's netlist failed it).
- idle power: 8.0 mW of standard cells in the idle window against 55.9 mW at full load, 14.3% against 15%.
- the ECO check refuses a change of drive strength, as it should.

Revision A1
-----------

``make a1-layout`` started from the final database beside the sign-off run. Change 1 (one AO21 in ``spare_13``) took three routing rounds, and the router's check then found 9 violations in 3 boxes on 12 nets; after the second pass 9 violations on 12 nets remained (FLW-1055), where the trial on run 022 left 2. Change 2 took two routing rounds (1,135 s and 700 s, 8.0 GB peak), and the tiled check found 15 violations in 27 boxes on 22 nets. The second pass then stopped the build::

    [ERROR DRT-0074] No access point for PIN/eco_kept_5.
    eco route: unrouted nets: eco_a1_flag_hold u_cache/u_line_table/_07107_
    [ERROR FLW-1049] eco route failed

The pin is kept metal of a released net offered to the router as a pin, and the router found no way onto it. A1 has no final database, sign-off or own checks on this RTL.

A1 from this database at ``44019e8``
------------------------------------

``make signoff`` at ``44019e8`` from a clean checkout, with the ECO router mends of ``1f3b9d1`` and ``44019e8``, built A1 from this database to its end; its logs and reports are not in the tree. A1's sign-off failed on these items outside the pending list, as its summary printed them:

- ``electrical``: slew at SS in func and shift, 3 pins over 320 ps, worst ``spare_30_14/A`` 398.3 ps and ``u_completion/_6533_/B`` 378.9 ps, all on ``lane_overflow[2]``;
- ``slack``: hold at ``spare_30_38/SI`` (the flag flop) from ``u_cache/u_line_table/entry_lane[7]``, -7.03 ps at FF and -1.00 ps at TT in func and -1.00 ps at TT in shift, 1 of 39,516 endpoints, and one more slack item that the summary did not name;
- ``drc``: M2.S.6 at (125.52, 105.40) and (110.84, 95.98), V1.M2.EN.2 at (113.08, 25.96);
- ``routing``: Corner_Spacing/M2 (``net19796`` and ``u_cache/u_line_table/net21840``; ``u_cache/u_line_table/net21723`` and ``net21855``) and Min_Area/M2 (``u_registers/_0024_`` once, ``u_registers/_0403_`` twice).

``07bc77b`` and ``ffd1df3`` mend the ECO for these (``signoff/pending`` gives each item's cause and mend). ``make a1-probe`` at ``480f289``, on the clock-tree database of this run's flow rebuilt at that commit (global routing repeated this run's +34.89 / +6.43 ps), reads ``lane_overflow[2]`` at 135.6 ps of slew at the flag's NOR2 and the flag's scan input at +40.1 ps of hold, with placement parasitics; with the ECO scripts of ``44019e8`` the same reading gives 335.5 ps and +8.0 ps. The rebuild was stopped in detailed routing, so A1 has not been built with the mends.
