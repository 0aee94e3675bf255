Run 007: first full pass, from the frozen RTL to routing
========================================================

The flow ran from commit ``ee85cbe`` (RTL of ``a840bd4``, frozen) through synthesis, floorplan, placement, clock tree and global routing as ``make final`` runs it, on eight threads. This pass is meant to show what closure must fix, and it does.

Synthesis and placement
-----------------------

Synthesis gives 135,213 cells. 52% of that netlist with its macros at 1.3:1 gives a core of 284.634 x 218.700 um (62,249 um2) and a die of 288.735 x 223.018 um, which is the outline fixed at RTL freeze. The placement check passes in both modes, with ideal clocks:

.. code-block:: text

    slow  setup WNS      0.6 ps  TNS        0.0 ps  hold WNS     -1.0 ps
    fast  setup WNS    324.6 ps  TNS        0.0 ps  hold WNS    -12.5 ps
    cells 142975: LVT 27.9%, RVT 56.9%, SLVT 15.2%
    [INFO FLW-0953] scan: 18360 core and 224 ring flops in 17 chains
    [INFO FLW-0963] spares: 124 groups, 464.6 um2, 2.58% of 17992 um2 of cells

Clock tree
----------

The tree builder sized 234 gates (123 ICGx4, 91 ICGx5, 20 ICGx2, all SLVT) and took 15 minutes with its repair. Setup after the tree was -121.4 ps, and -76.6 ps after repairing the worst 10% of 982 failing endpoints, all of them word-queue entries loaded on the late take decision (``u_iterator/u_word_queue/entry[708]`` D). Hold repair in both modes found 3,719 failing endpoints and inserted 11,125 buffers (2.3% of the area), against 13,767 on the run 006 placement before the chains kept clock branches together. A sample of 2,909 of them drives flop D pins (1,055), scan inputs (656), further hold buffers (643) and other cells, so most of them follow from clock skew on functional paths, not from the chain order.

``make layout-checks`` on the tree database, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - core_clk insertion (ps)
     - 473.0
     - 389.7
     - 353.0
     - 350
   * - core_clk skew (ps)
     - 123.3
     - 106.8
     - 103.4
     - 80
   * - least macro clock lead (ps)
     - -231.5
     - -239.6
     - -243.0
     - about 40

SLVT share 18.0%, flops behind gates 95.1%, core aspect 1.301, utilisation 58.2%, spare area 2.33% of the other cells and every cell within 16.1 um of a spare group; all pass. Banks 12 and 14 were tapped on one leaf net 72 to 74 ps ahead of their registers at the driver, but the wire to the two macros put their clocks 150 to 231 ps behind. Commit ``f4033f1`` judges the lead at the macro's pin and moves a tap up until it is 40 ps or more.

Global routing
--------------

No overflow after nine extra iterations, 1,634,618 um of wire, 29.8% of the routing resources used. Repair at global route took 51 minutes:

.. code-block:: text

    final |  3 |  574 |  153 | 10 | 143 | +0.1% | -73.136 | -42517.8 | -51398.3 | 1284 | u_iterator/u_word_queue/entry\[785\]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 1777 hold buffers.
    worst slack max -76.82
    worst slack min 8.37

Commit ``1130f48`` takes the take decision out of the word-queue entries' load path. It is an RTL change after the freeze, made on this report.

Detailed routing
----------------

Detailed routing did not finish. On twelve threads the router's first iteration passed 37 GB and the kernel stopped it (``Out of memory: Killed process ... openroad.bin ... anon-rss:36951488kB``). On eight threads the first iteration grew steadily with its progress and reached 47 GB of the machine's 47 at 70% done, with 29,438 violations counted so far:

.. code-block:: text

    [INFO DRT-0195] Start 0th optimization iteration.
        elapsed time = 00:03:11, memory = 16836.16 (MB).
        Completing 30% with 14511 violations.
        elapsed time = 00:10:23, memory = 35495.67 (MB).
        Completing 70% with 29438 violations.
        elapsed time = 00:33:09, memory = 40216.50 (MB).

It was stopped there before the kernel could stop the machine's other work. The grid holds 111,000 via arrays and 37,600 strap and rail segments, and the block 160,871 instances, which by themselves do not explain 47 GB. A trial on four threads from the same database reached 16.2 GB at 10% of the first iteration, against 16.8 GB at about 10% on eight, so the memory follows the routed area and not the thread count, and fewer threads will not bring the first iteration under 47 GB. Two allocator trials on eight threads ruled out heap fragmentation: with ``MALLOC_ARENA_MAX=2`` pin access ran three times slower and was stopped before the first iteration, and with jemalloc preloaded the first iteration held 15.9 GB at 10%, as before. The router's region queries hold 4.9 million V1 and 3.1 million M1 shapes, most of them the rail vias of the grid. Finding what the router keeps for each routed region, and routing within the machine's memory, is the first task of the next pass. No GDS, final database or whole sign-off run exists yet.

The synthesised netlist was lost on the way: committing the word-queue change while this run was at detailed routing made the next ``make final`` start synthesis again, which deleted it before it was stopped. It was made again from a checkout of ``ee85cbe`` in a folder of its own (135,213 cells, as before), and detailed routing was restarted by hand from ``5_1_grt.odb``.

Placement picture after the tree (``runs/007-clock-tree.png``): the placer put one lane at the west end under the tag RAM and two at the east under the last bank pairs, with the line table between them, rather than all three under the bank channels.

Sign-off pieces on this pass
----------------------------

With the placed netlist standing in for the final one, ``signoff run --only gatesim,size`` passed (24 of 24 gate-level runs on the synthesised and placed netlists, after the ring monitor fix of ``ee85cbe``; before it every run failed on a ring word from the power-up state). ``--only crossings,structure`` on the run 006 tree database drafted the crossing and port entries now in the configuration. Our own checks on the database after global routing: ``make scan-shift`` traced and shifted all 17 chains (16 x 1,147 to 1,148 flops, 1 x 224, hold buffers included, ``SCAN PASS`` in 4 minutes), and ``make reset-x-netlist`` found every control output known for 400 cycles after a cold reset. The timing, layout, power, IR, DRC and LVS groups need the routed database and were not run.
