Run 022: tap limit of 12 loads, from the clock tree to sign-off
===============================================================

This run carries the RTL of run 021 (the four mends of ``df64006``, design review rows T3 to T6) from run 021's placed database to the final database, with one change to the flow: a tap of the clock H-tree that drives more than 12 loads gets clones of its buffer, where run 021 allowed 16 (``be904ca``, ``flow/clock_tree.tcl``). Synthesis, floorplan and placement are run 021's, reused because their inputs are unchanged. The tree and global routing ran on eight threads as run 021's tap limit trial (``runs/021-rtl-mends-placement.rst``, section "Tap limit trial"), detailed routing on eleven.

Why
---

On run 021's global-routing database the latest register hung from a tap net of 16 loads (50.7 fF, 55.2 ps of slew), and the layout measurement with global-route parasitics read 375.2 ps for it at SS, which would have left the final insertion at about 347 ps against the 350 ps limit. With 12 loads a tap, the tree stage cloned 26 crowded taps.

Clock tree and global routing
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 021 (16 loads)
     - Run 022 (12 loads)
   * - Tree target, balance buffers (behind gates)
     - 337.2 ps, 799 (609)
     - 331.0 ps, 633 (471)
   * - Hold buffers at the tree stage
     - 5,989
     - 6,139
   * - Setup and hold after the tree stage (flow view)
     - +42.95 / +9.21 ps
     - +32.17 / +7.20 ps
   * - Overflow, wire after global routing
     - 0, 1,558,494 um
     - 0, 1,560,922 um
   * - Re-balance: pads added / removed, other nets rerouted
     - 249 / 33, 28
     - 255 / 38, 0
   * - Leaf means after the re-balance
     - 347.2 to 392.6 ps
     - 337.2 to 364.6 ps
   * - Setup and hold after global routing (flow view)
     - +40.52 / +8.78 ps
     - +36.73 / +9.82 ps

Global routing put M2 at 46.4% and M3 at 42.1% of their resources, in 47.7 minutes (peak 8.6 GB), and its repair inserted 579 and then 445 hold buffers.

Detailed routing
----------------

Nine passes, 3 hours 32 minutes of routing on eleven threads (3 hours 38 minutes for the stage), peak 39.8 GB; pass 0 took 47 minutes and pass 1 about 68, with CI's run beside the last passes on a clean clone. 1,288,939 um of wire (M2 267,952, M3 424,048, M4 280,795, M5 147,591, M6 139,340, M7 29,211) and 1,760,114 vias.

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it (run 019)
   * - 0
     - 67,963 (67,143)
   * - 1
     - 13,207 (13,315)
   * - 2
     - 10,739 (10,918)
   * - 3
     - 609 (693)
   * - 4
     - 75 (73)
   * - 5
     - 23 (33)
   * - 6
     - 11 (31)
   * - 7
     - 11 (27)
   * - 8
     - 0 (27; run 019 cleared them in pass 10)

ECO and final database
----------------------

With the routed wires extracted, the flow's view read setup +25.30 ps and hold -2.30 ps before any swap (run 019: +21.95 and -11.14 ps), the hold misses on scan-input paths that it times with ``scan_en`` free. No setup swap was needed. The slew pass swapped 3 drivers and left 1 pin over 304 ps on a driver already SL. The hold passes swapped 176 cells and left 8 endpoints under the 10 ps margin, the worst at -0.34 ps on ``u_miss/u_axi_master/write_line_q[6]`` SI in the flow's view. The ECO's own ``report_worst_slack`` read -3777.14 ps after the swaps while every path group's report read at least +25.30 ps, and the final report, timed afresh, reads +25.30 ps: the figure after swaps is the incremental timer's (the ECO script notes the same in run 016) and is not taken. ECO and final database took 15 minutes, and the final report gives 35,778 um2 of design area at 57% utilisation.

.. image:: 022-final.png

Whole sign-off
--------------

``signoff run signoff/acc_engine.toml -j 8 --record`` at ``79482ca`` (the flow of ``be904ca``) on the final database, 48 minutes, with ``make a1-layout`` and ``make own-checks`` beside it for part of the time. The verdict is SIGNOFF FAIL: 26 checks pass, and two fail. ``runs/signoff.csv`` holds its figures.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 876 s
    PASS  drc          3 of 3 items passed, 1372 s
    PASS  lvs          7 of 7 items passed, 493 s
    PASS  routing      5 of 5 items passed, 2861 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  power        4 of 4 items passed, 823 s
    FAIL  electrical   13 of 15 items passed, 871 s
            fail pending/slew/*/SS: nothing fails under the pending row acc_engine:electrical:slew/*/SS: remove the row
            fail pending/slew/*/FF: nothing fails under the pending row acc_engine:electrical:slew/*/FF: remove the row
    FAIL  clocks       14 of 16 items passed, 2380 s
            fail slew/func/TT: 111.97 ps (at most 60), u_iterator/packet_inner_count[10]$_DFF_P_/CLK; 31 of 18832 pins over
            fail slew/shift/TT: 111.97 ps (at most 60), u_iterator/packet_inner_count[10]$_DFF_P_/CLK; 31 of 18832 pins over
    SIGNOFF FAIL acc_engine (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.025305 hold_slack_ns=0.009878 power_mw=166.63 wire_length_um=1.2889e+06 cell_area_um2=19940

Data slew passes in every corner (worst 304.3 ps at SS, 282.1 at TT, 279.6 at FF, against 320 ps), so the two rows that ``signoff/pending`` held for run 019's pins match nothing, which the command counts as a failure; they are removed. Static IR drop is 2.51% on VSS and 2.22% on VDD.

Clock slew at TT, the corner at which sign-off judges it, is a new miss: 31 clock pins over 60 ps in both modes (run 019: 26.9 ps worst at TT). A timing session on sign-off's TT parasitics shows the worst pin's leaf net, driven by ``clkbuf_1_1__f_u_iterator/packet_clk_clone2`` (BUFx12f, 11 loads, 20.1 fF): 7.6 ps of slew at the driver, 102.8 ps at ``u_iterator/packet_inner_count[10]`` after 30.9 ps of wire; the same session on the SS parasitics reads 102.65 ps there. The buffer stands about 22 um from its 11 flops (at (49.2, 17.8) um, the flops at x = 70.3 to 73.3 um and y = 10.8 to 14.9 um), and the net's wire runs mostly on M2 and M3; the buffer hangs from the third clone of the iterator's packet clock gate (``u_iterator/packet_gate/u_gate_clone2`` at (49.0, 10.8) um), whose registers run from x = 42 to 73 um, so the gate split grouped registers 30 um apart and the tree put both of the clone's leaf buffers beside the gate (the other, at x = 42.3 um, also drives two flops at x = 70 um). Bounding the span of a split gate's group is the fix to try next. The two items are in ``signoff/pending``. With the stale rows removed and these two added, ``signoff run signoff/acc_engine.toml --only electrical,clocks -j 4`` on the same database, with the rows as they stand at this commit (35 minutes), gives:

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 600 s
    OPEN  clocks       14 of 16 items passed, 2080 s
    SIGNOFF PARTIAL acc_engine (not signed off): 1 passed; open: clocks; not run: ...

Our own checks
--------------

``make own-checks`` on the same database: everything passes but the reset check.

.. code-block:: text

    SLVT share of cells (%)                  18.256 <= 35                        PASS
    flops behind clock gates (%)             94.966 >= 90                        PASS
    spare area (% of other cells)             2.386 >= 2                         PASS
    farthest cell from a spare (um)          16.258 <= 20                        PASS
    core_clk insertion SS (ps)              325.878 <= 350                       PASS
    core_clk skew SS (ps)                    54.605 <= 80                        PASS
    macro clock lead, least SS (ps)          23.401 >= 0                         PASS
    core_clk insertion TT (ps)              269.679 <= 350                       PASS
    core_clk skew TT (ps)                    52.096 <= 80                        PASS
    core_clk insertion FF (ps)              242.498 <= 350                       PASS
    core_clk skew FF (ps)                    51.798 <= 80                        PASS
    macro clock lead, least FF (ps)           8.787 >= 0                         PASS
    SCAN PASS
    RESET FAIL: 3976 unknown control output samples        (RTL)
    RESET FAIL: 3590 unknown control output samples        (final netlist)
    idle standard-cell power is 13.6% of full load, limit 15%
    IDLE POWER PASS

The tap limit did what it was for: insertion at SS fell from run 019's 335.2 ps to 325.9 ps, skew from 58.4 to 54.6 ps.

The reset check fails because of the reset mend (design review T5 and U5). It releases both resets together after four ring cycles from an unknown state; ``overlap_count`` in ``rtl/acc_reset.sv`` has no reset of its own, so in four-state simulation it stays unknown, and with it ``axi_reset``, nine outputs of the AXI4 master and ``in_ready`` and ``cpl_valid``, which wait for the master's drain. On run 019's RTL, where ``axi_reset`` followed the synchronised resets directly, the check passed. The mend needs a new layout and is not in this run.

Revision A1 from this run
-------------------------

``make a1-patch-check`` and ``make a1-synth`` passed on this RTL (A1 synthesis 5.2 minutes). ``make a1-layout`` started from the final database beside the sign-off run above:

- Change 1 (ready at six write-backs): one AO21, ``spare_79_26``, 8.4 um from the logic it joins, 5 nets. After two passes the router's checker still found 2 violations on 3 nets, all on M2 at y = 31.93 um (spacing and end-of-line spacing on ``u_miss/net21173``, ``u_miss/_04420_`` and ``clknet_3_5__leaf_clock_ungated__net23452``) and one end-of-line mark on M4 (``u_miss/_06170_``). Run 020 had no mark here.
- Change 2 (overflow flag): twelve spare gates and the flag flop in ``spare_100`` and ``spare_69``, 26 nets. The scratch router took four rounds (961, 787, 811 and 523 s), releasing held neighbours where new pin vias needed room. After the fourth round its OpenROAD process grew to 40.5 GB in the router's check and the kernel stopped it for want of memory (``Out of memory: Killed process ... openroad.bin ... anon-rss:40558584kB``); run 020's A1 peaked at 7.0 GB.

So A1 has no final database on this RTL, and its sign-off, own checks and idle power were not run. The A1 build runs alone next time, and the checker's memory after a round that released neighbours is the first thing to look at.
