Run 006: first clock trees, on the placements of runs 005 and 006
=================================================================

The clock-tree stage was tried on placed databases before the full pass, to see what the tree does to timing and to hold. Each trial loaded the placed database of the flow (run 005: commit ``ad891e4``; run 006: commit ``d960559``, the bank map change) and ran the stage with its hooks, in a work folder of its own. Slack is the flow's view at SS with propagated clocks and placement parasitics.

Stock tree
----------

The first tree used the stock builder with LVT buffers and the RTL's ICGx1 gates. The worst path went from the lookup line register, behind its gate, into the enable of the tag port's gate:

.. code-block:: text

    410.13 ^ u_cache/u_line_table/u_lookup_line_gate/u_gate/GCLK (ICGx1_ASAP7_75t_R)
    479.72 ^ u_cache/u_line_table/lookup_line[31]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   1534.78 ^ u_cache/u_tag/u_port_gate/u_gate/ENA (ICGx1_ASAP7_75t_R)
   1392.65 ^ u_cache/u_tag/u_port_gate/u_gate/CLK (ICGx1_ASAP7_75t_R)
    -83.39   library setup time
   -246.68   slack (VIOLATED)

A gate's clock arrives a gate and one to three buffer levels ahead of its registers, so every enable pays that lead, and the ICGx1 setup at a slow clock edge (83 ps) on top. Register clock latencies spread from 400 to 540 ps, over the 350 ps insertion target. Of 1,623 failing endpoints, 45 were gate enables and the rest registers fed from the lookup stage.

Sized gates and an SLVT tree
----------------------------

``flow/clock_tree.tcl`` now sizes each gate by its fanout (ICGx2, x4 or x5, in SLVT) and the tree uses SLVT buffers with M5 wire estimates. On the same placement:

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - TNS (ns)
     - Register latency (ps)
     - Gate clock pins (ps)
   * - Stock, LVT, ICGx1
     - -246.7
     - -45.3
     - 400 to 540
     - 240 to 380
   * - Sized SLVT gates, SLVT buffers
     - -136.6
     - -29.2
     - 320 to 460
     - 200 to 340

The worst paths were still the gate enables that the lookup decision drives: the tag port gate (-136.6 ps), the word-queue entry gates (-129.3), the flag-bank gates (-99.2) and the bank access gates (-74.6). Commit ``a840bd4`` takes the lookup decision off those enables. The tag port registers load every cycle, and the other gates open for every set, bank or entry that the lookup words address, with the registers keeping their exact load conditions.

Hold in shift mode
------------------

On the run 006 placement the tree and setup repair ended at +0.6 ps in the flow's view (10% of the failing endpoints repaired). Hold repair then found 9,382 failing endpoints, nearly all scan-in pins, and inserted 13,767 buffers (2.9% of the area), leaving -18.8 ps. The chains were stitched by location alone, so neighbours often sat on different gates' branches, up to 140 ps apart in clock arrival. Commit ``ab51981`` keeps each gate's flops together in the chain.

Macro clock taps
----------------

The macros' clock pins are taken off the tree for the build and tapped back afterwards. Tapping one level above the registers' leaf put the bank-6 macro after its ungated enable register (-58 ps of hold at its ``ce_in``). The tap is now the deepest ungated net that arrives at least 40 ps before the earliest register that launches into the macro. On the run 006 placement that gave leads of 60 to 121 ps, because the tree's levels are 30 to 60 ps apart.

Global routing of this trial met 89 horizontal overflows after five iterations, all in the bank channels between x = 140 and 220 um (``bank_read_data`` and the bank input nets), and cleared them in nine extra iterations (7 minutes):

.. code-block:: text

    M2  47.38%   M3  41.87%   M4  31.72%   M5  18.79%   M6  22.61%   M7  3.66%
    Total        7766308       2219783           28.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1563831 um

Not run: detailed routing, and timing with extracted parasitics.
