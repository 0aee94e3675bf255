Run 023: reset history and clock leaf spans, through global routing
===================================================================

This run lays out the RTL of ``205b211`` from synthesis to the global-routed database, with two changes to the clock tree stage of the same commit. Detailed routing, the ECO and the final database are not run yet: detailed routing takes about 3.5 hours on eleven threads (run 022), which did not fit in the time left before this landing. Synthesis, floorplan and placement ran on eight threads (about one hour), the tree and global routing on eight.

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

So the memory limit is gone, and A1's change 2 now stops in the second routing pass instead; A1 has no final database on this RTL. It will be built from run 023's final database.

.. image:: 023-global-route.png
