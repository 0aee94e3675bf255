Run 012: clock gates split into two-level branches
==================================================

Run 010's final layout missed insertion (458 ps at SS against 350) and skew (123 ps against 80), and idle power came to 18.1% of full load against 15%. All three come from the leaf balance. The sixteen gates of more than 200 registers needed three or four buffer levels below them, the balance step brought every other branch up to the slowest, and it took 1,513 BUFx4 pads to do so. The pads sit above the gates and toggle in every cycle, and in run 010's idle run they drew 4.5 mW of the 11.2 mW of standard-cell power. This run (commits ``b21b62b`` and ``c88880f``, with the global-routing rules of ``d63f785``) rebuilds the tree on run 009's placement and takes it through global routing and detailed routing.

Change
------

``flow/clock_tree.tcl`` now splits a core_clk gate into clones when its registers would need more than two levels. In run 009 the tree builder built 221 of the 223 leaf trees of up to 86 registers in two levels, and 20 of the 25 gated ones of 88 to 160 registers, and every larger one, in three or four. A gate of more than 86 registers, or of more than 60 spread over more than 70 um, is therefore cut along the longer side of its registers' extent into groups, and each group gets a clone of the gate with the same clock, enable and test pin. The ungated registers at each tap are grouped the same way, one cluster buffer each. One H-tree tap over the line table and crossbar stages then fed 43 loads (90 fF, 77 ps slew), so a tap of more than 16 loads gets more buffers beside its own. The balance pads are BUFx2 (about 15 ps in a chain against 22 ps for BUFx4), and their counts are rounded down.

.. code-block:: text

    [INFO FLW-0976] 59 clock gates split into 183
    [INFO FLW-0960] core_clk feeds 354 clock gates and 904 ungated registers
    [INFO FLW-0977] 36 ungated clusters
    [INFO FLW-0978] 10 buffers added beside crowded taps
    [INFO FLW-0963] balance round 0: target 352.4 ps, step 15.0 ps, 312 buffers
    [INFO FLW-0964] 486 balance buffers in front of 390 leaf roots

Results after the tree
----------------------

``make layout-checks`` on the tree database, with placement parasitics, against run 009's tree measured the same way:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 009
     - Run 012
   * - Balance target (flow view)
     - 418.5 ps
     - 352.4 ps
   * - Balance pads
     - 1,513 BUFx4
     - 486 BUFx2
   * - core_clk insertion SS / TT / FF
     - 428.1 / 350.3 / 310.4 ps
     - 347.6 / 282.2 / 252.2 ps
   * - core_clk skew SS / TT / FF
     - 64.4 / 59.4 / 57.1 ps
     - 52.7 / 42.8 / 42.2 ps
   * - Least macro clock lead SS / TT / FF
     - -60.7 / -79.7 / -90.1 ps
     - -97.7 / -113.3 / -121.2 ps (tag RAM)
   * - Mean macro clock lead SS
     - 45.4 ps
     - 53.7 ps
   * - Setup / hold after the stage (flow view)
     - +0.34 / +8.89 ps
     - -0.29 / +7.89 ps
   * - Hold buffers in the stage
     - 8,781
     - 6,812

Routing added about 30 ps of insertion in run 010, so the new tree should end near 380 ps at SS after routing, still over 350. Of the 297 ps of an early leaf path, about 205 ps are spent before the H-tree taps, 47 ps of it in the root stage after the 108 um trunk. The tag RAM's clock lead is worse than before, because its tap buffer sits beside an upper H-tree driver far from the macro and now arrives later than the registers that launch into it.

Global routing with the platform's adjustments and the clock routing rules of run 011 had no overflow after nine extra rounds and repaired setup from -158.6 ps (1,876 endpoints) to +1.46 ps, with 773 hold buffers and +9.9 ps of hold:

.. code-block:: text

    M2             1235050        583081           47.21%             0 /  0 /  0
    M3             1685767        724720           42.99%             0 /  0 /  0
    M7             1184988         44555            3.76%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1569849 um

Detailed routing
----------------

The route stage ran with the router's stock passes on eleven threads. Its first pass took 38 minutes (run 010: 46) with a peak of 36.0 GB and left 68,837 violations (run 010: 72,865). The Rect Only violations are gone, and the rest are spread over the layers as before, two thirds on M2 and M3:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 68837.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    784      0    648      0     55      0     33      0
    EOL                  0      0   4309      0    880      0    484      0     57      0     10      0      1
    Metal Spacing      249      0   1778      0   3819      0   1189      0    367      0    116      0     12
    Recheck             27      0   8817      0   5707      0   1652      0    446      0     99      0     16
    Short                0      1   6367    237   1665     32   1014    125    394     14    148      7      9
    eolKeepOut           0      0  21936      0   2903      0   2158      0    228      0     39      0      3
    Total wire length = 1299843 um.

The second pass took 54 minutes with a peak of 39.3 GB and brought the count to 13,455, which shows the route converging. The run was stopped in the third pass, so it left no routed database:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 13455.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    243      0    126      0     12      0     15      0
    EOL                  0   1085      0    221      0    165      0      9      0      0      0      0
    Metal Spacing      165    336      0   1689      0    259      0     52      0     38      0      3
    Recheck             17    498      0    370      0     48      0      0      0      0      0      0
    Short                0    815     22    442      3    252      3     11      0      9      0      1
    eolKeepOut           0   4917      0    771      0    798      0     57      0      0      0      0
    [INFO DRT-0267] cpu time = 09:33:49, elapsed time = 00:53:47, memory = 34470.18 (MB), peak = 39317.84 (MB)

A full route therefore needs the route stage to start early in a session, with about 40 minutes for the clock-tree stage and global routing ahead of it.

What was not run
----------------

Idle power, equivalence with the cloned gates, the scan shift simulation and sign-off have not run on this tree, because the block has not been routed to the end with it. The tree of run 013 has since replaced it in the flow.
