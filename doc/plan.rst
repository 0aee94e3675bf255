Implementation plan of acc_engine
=================================

``acc_engine`` is the accumulate-on-unpack engine of one 200 Gb/s NIC port. The NIC carries two copies, and we harden one as a single flat block in ASAP7 at 875 MHz, about 50,000 standard cells and 20 SRAM macros. What the block does at its ports and registers is specified in the interface document. This document explains how it is built: the pipeline, the memories, the cache protocol, the floorplan and the clocks, with the main sizes and margins.

At 200 Gb/s the wire delivers 25 bytes per ns, which at 32 bytes per cycle needs 781.25 MHz. We run the core at 875 MHz (period 1142 ps), 12% above that, so that short stalls are absorbed.

Pipeline
--------

A hit passes thirteen stages. Cycle 0 is the cycle in which the beat sits in the ingress register, and "registered at the end of cycle n" means that the value is seen in cycle n+1.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Cycle
     - Unit
     - Work
   * - 0
     - ``acc_ingress``
     - beat and header in the port registers next to the west pins
   * - 1
     - ``acc_iterator``
     - header decoded; on a first beat the descriptor and checkpoint RAMs are read at the end of the cycle
   * - 2
     - ``acc_iterator``
     - iterator state from the RAMs or from the running registers, element addresses, count checks
   * - 3
     - ``acc_iterator``
     - 4-byte pairs joined into words, word queue, group of up to ``LANES`` words, tag RAM address registered
   * - 4
     - ``acc_cache``
     - match: tag RAM read; each word's line against the line table, the group in lookup and its own group
   * - 5
     - ``acc_cache``
     - lookup: tag compare, allocation, dependency check, bank slot reservation, issue
   * - 6
     - ``acc_crossbar``
     - bank input registers hold the read
   * - 7
     - ``acc_crossbar``
     - bank data through the bank-to-lane crossbar into the lane's operand registers
   * - 8 to 11
     - ``acc_lane``
     - four execute stages; the forward mux at the start of cycle 8; the lane-to-bank crossbar at the end of cycle 11
   * - 12
     - ``acc_crossbar``
     - bank input registers hold the write; the macro writes at the end of the cycle

The result therefore reaches its bank in cycle 12. A 4-byte element whose partner in the same 8-byte word comes in the next beat waits one cycle in the word queue and is written in cycle 13. Putting the lane-to-bank crossbar into the last execute stage, rather than after the result register, is what keeps both inside the 13-cycle bound while every macro input still comes from a register at its pins.

The word queue sits between the address stage and match and is bypassed when it is empty. It packs words into groups of ``LANES`` across beats, so that three lanes still reach 24 bytes per cycle, and it joins the two halves of a 4-byte pair that a beat boundary splits (a float array that starts at 4 mod 8). A packet boundary can split a pair too, when the packets of a contiguous message hold an odd count of 4-byte elements or start at 4 mod 8. The last half of an ascending packet is then held, and the next packet's first beat joins it when that beat starts where the walk stopped, with the same type and operation. Such a word is the old packet's last word with three elements, and the completion unit counts the low half, its fill error and its overflow for the old packet and the high half for the next one, so every packet's record stays exact. A half that nothing joins goes down alone a cycle later. A group holds words of at most two lines: the last line of the previous group, which is already resolved, and one new line, whose set is read from the tag RAM. The tag RAM has one port, which is why full rate needs at most one new line per cycle.

Lookup issues the words of a group in order, word ``w`` to lane ``w``. The first word that cannot issue holds itself and every word behind it. A word waits when its bank slot is taken, when it depends on an update issued fewer than four cycles earlier, while its line is being filled, when both ways of its set are referenced, when no line-table entry, fill tracker or victim buffer is free, or, for a packet's last word, while the completion FIFO has no credit.

Bank slots
~~~~~~~~~~

Each data bank is a single-port SRAM, so in one cycle it reads or writes. Lookup keeps a reservation table for each bank, a shift register of the next seven cycles. A word issued in lookup reserves its bank for the read one cycle later (cycle 6) and for the write seven cycles later (cycle 12). Fill beats and victim reads take a slot one cycle later, ahead of new words. A word whose read or write would land on a taken slot waits, so a write always lands exactly in cycle 12 and nothing is ever buffered.

The bank of a word is ``(address[6:3] + step * address[10:7]) mod 16`` and its entry in the bank is ``{set[7:1], way}``, with a step of 1 for four lanes and 5 for three. A line's eight words are then in eight different banks, so a victim is read in one cycle and a fill beat writes four banks. For a contiguous stream with four lanes, the reads issued six cycles after a group land ``24 + 1`` or ``24 + 2`` words further on, which is 9 or 10 banks away, and the four words of each group spread the difference over 6 to 13 banks, never 0 mod 16. With three lanes the distance is 18 words. A step of 1 would put the difference between 1 and 6 banks, with no slack, so a cycle lost at a packet boundary would cause a chain of bank conflicts (runs/003). The step of 5 puts it between 5 and 14 banks, and a stream that has lost one cycle (15 words) still meets no write. A contiguous stream of any alignment therefore never puts a read and a write on one bank in one cycle, and ``model/bank_map.py`` checks this by enumeration for both lane counts, at full rate and after one lost cycle. A column of a row-major FP64 matrix with a 2 KiB row pitch (256 columns) puts every element into one bank. Once writes start landing, every cycle holds one of them, so such a column runs at six words every twelve cycles. A 1 KiB pitch alternates between two banks.

Dependencies and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop that sets the dependency distance is the lane. Its result register R12 feeds the forward mux of every lane at the start of cycle 8, and the four execute stages bring the result back to R12 four cycles later. A word that updates the same 8-byte word as an earlier one therefore issues at least four cycles behind it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Cycles behind
     - Memory operand
   * - 1 to 3
     - held in lookup
   * - 4
     - the predecessor lane's R12 in cycle 8
   * - 5
     - the predecessor lane's R13 in cycle 8
   * - 6
     - cannot happen: the read slot would be the predecessor's write slot in the same bank
   * - 7 or more
     - the bank, which the predecessor wrote at the end of its cycle 12

The line table keeps, for each line in flight and each of its eight words, the cycles since the last issue (saturating at 7) and the lane, so lookup knows the distance and the source. Updates to one element are applied in arrival order, so FP sums are bit-exact against a sequential model.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``acc_ingress``
     - port registers, two-beat skid buffer, header decode
   * - ``acc_iterator``
     - two-level walk, checkpoint restore, descriptor valid bits, word queue and groups, descriptor and checkpoint RAMs
   * - ``acc_cache``
     - match and lookup, with ``acc_line_table`` (sixteen lines in flight, matches, dependency ages and forwarding), ``acc_tag`` (tag RAM, valid, dirty and LRU flops, victim choice, flush pass) and ``acc_crossbar`` (16 data banks, reservation tables, both crossbars)
   * - ``acc_lane``
     - FP64 adder, two FP32 adders, INT64 and INT32 add, min, max, replace, overflow event; ``LANES`` copies
   * - ``acc_miss``
     - eight fill trackers, eight write-back trackers, two victim buffers, flush completion, ``acc_axi_master`` (channel registers and the reset drain)
   * - ``acc_completion``
     - per-packet element counts and error bits, completion FIFO and credits
   * - ``acc_ring``
     - ring node on ``ring_clk`` and the ring side of the register handshake
   * - ``acc_registers``
     - core end of the handshake, status registers, descriptor and checkpoint staging
   * - ``acc_reset``
     - reset synchronisers, the drain hold and the cold reset
   * - wrappers
     - ``acc_sram_256x64``, ``acc_sram_256x128``, ``acc_sram_64x256``, ``acc_clock_gate`` (ICGx1), ``acc_sync`` (two flops)

``LANES`` is the sizing parameter. It is 4 by plan, and 3 is accepted at 24 bytes per cycle if the first synthesis runs large. The first synthesis gave 149,812 cells with four lanes and 131,567 with three, far over the 55,000 estimated, so ``LANES`` is 3 (runs/001). Most of the difference is flip-flops and wide muxes that the estimate left out, and a dual-path FP64 adder of about 6,000 cells in each lane.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Instances
     - Macro
     - Organisation
   * - 16 data banks
     - fakeram_256x64
     - 64-bit words, entry ``{set[7:1], way}``
   * - 1 tag RAM
     - fakeram_256x128
     - one set per entry, the 34-bit tag of way 0 in bits 33:0 and of way 1 in bits 97:64
   * - 2 checkpoint RAMs
     - fakeram_256x64
     - 128 bits per packet slot, split low and high
   * - 1 descriptor RAM
     - fakeram7_64x256
     - 256 bits per message

The macros have no write mask, so every write carries the whole word, and a tag write carries both ways' tags, the other one taken from the same read. Valid, dirty and LRU bits live in flops, so the tag RAM is written only when a line is allocated and a core reset invalidates the cache in one cycle. The descriptor RAM has no reset, so 64 valid flops, cleared by the core reset, guard it. fakeram7_64x256 ships without a simulation model, and the shipped models of the other two OR new data into old, so the bench uses models of our own in ``tb/models``.

Macro area is 18 x 702.2 + 1404.5 + 1556.1 = 15,600 um2.

Cache protocol
--------------

A new line is allocated in lookup. The victim is the least recently used way among the ways that no line-table entry references, and a set whose two ways are both referenced stalls lookup. The tag entry is written in the next cycle, which takes the tag port. Lookup and match each hold a copy of the tags that their group read, and every allocation updates both copies. Without that, the group behind a miss could hit a way that now holds another line, or rewrite the way's tag from a stale read, and a later word of the allocating group itself could hit the evicted line. Match also compares every word with the group in lookup, so the beat behind a miss finds the line that was just allocated instead of allocating it a second time. A word whose set is not the one its group's tag read served waits while the tag RAM reads its own set, which also covers a previous line that left the line table during a bubble. Within a group, each word checks the bank slots that earlier words reserved in the same cycle.

A dirty victim is read out of the banks into a victim buffer before any fill beat of its way is granted. The fill waits for any write-back of the same line that has not had its B response, and a write-back waits for any earlier write-back of the same line, since AXI4 orders nothing across the read and write channels or across IDs. Words wait in order behind a filling line, so a miss never lets a later update to the same word pass an earlier one. This also means a cold stream has one fill outstanding at a time. No target covers misses, so we keep the simple rule.

A line stays in the line table until its last write has landed, no fill is pending and no unissued word in match or lookup refers to the entry, and a way that the table references is never chosen as a victim. Since a waiting group can pin up to ``2 x LANES`` entries, the table has 16. That is what keeps forwarding safe: the predecessor's line cannot be evicted between its issue and its write.

A flush stops new groups from entering lookup, lets the words already there issue (those waiting for a fill included, or the flush would wait forever), waits until the line table is empty, passes once over the 512 ways and hands every dirty line to a write-back, then lets traffic resume. The flush completion waits for the B responses of every write-back tracker that is busy at the end of the pass, evictions and trackers whose AW has not gone out included, because an eviction that left just before the pass is otherwise not covered by any B response of the pass. Every flush completion reports a write-back error while the sticky status bit is set.

Errors follow the interface document. A fill error leaves the line invalid so that it is never written back, and the words that waited for it go down the pipeline as killed words, so that their packets' completions count them.

The rules above were model-checked in Murphi before the RTL of ``acc_line_table``, ``acc_tag`` and ``acc_miss`` was written, and the models' scope and findings are in the models document.

Clocks, resets and modes
------------------------

``core_clk`` runs at 875 MHz and ``ring_clk`` at 125 MHz, asynchronous to each other. A register access crosses in a four-phase handshake. The request and the acknowledge each pass an ``acc_sync``, and the request's address and data are held stable while the request is high, so the core samples them only after it has seen the synchronised request. The core's status registers, including the sticky error bits, sit on the core side and are read through the handshake.

Every flop uses a synchronous reset, because ASAP7's scan flops have no asynchronous reset. Each reset input is therefore synchronised, assertion and release alike, by an ``acc_sync`` into each domain that uses it. A synchroniser that only released synchronously would let an asynchronous assertion reach flops through their D inputs, so that in one cycle some flops (say the AW register) would still load while others (the tracker that should record it) were already reset.

The core end of the handshake is reset by the ring reset, synchronised into ``core_clk``, so a core reset can never turn a pending read into a false good answer. During a core reset that end answers every request with the error code. A core reset alone holds the rest of the core in reset until the AXI4 master has drained. Both resets asserted together for at least 28 ``core_clk`` cycles are a cold reset, which the chip also applies to the host fabric. A counter in ``acc_reset`` counts the cycles in which both synchronised resets are low and clears the trackers without a drain once it reaches 23, so the AXI4 VALIDs are low from cycle 27 or 28 after the later reset falls. An overlap of 20 cycles or fewer, such as a short port reset by the driver near the end of a ring reset, drains as a core reset alone, because the fabric is not reset with it and would be left with open bursts. The minimum lengths follow from the synchronisers: two flops plus one cycle for the reset to act gives 3 cycles, and we ask for 8 ``core_clk`` cycles and 4 ``ring_clk`` cycles (32 ns, over 28 core cycles, so the core also sees a ring reset).

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz. The chains stay inside one clock domain: sixteen chains of 1,152 or 1,153 flops on ``core_clk`` and one of its real length, 224 flops, on ``ring_clk`` (run 017). The reset synchronisers are not scanned. Clock gates (``acc_clock_gate``, with ``scan_en`` on the test pin) cover at least 90% of the flops, grouped by pipeline stage, lane, line-table entry and flag bank.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a cycle of 1142 ps loses 35 ps to setup uncertainty, about 60 ps to the scan flop's clock-to-output and about 40 ps to its setup, and the rest is derated by 5%, which leaves about 960 ps of logic and wire per stage. The fakeram's read data arrives about 220 ps after the clock and its inputs need 50 ps of setup, so the stages behind a macro read (restore in cycle 2, lookup in cycle 5, operand in cycle 7) have about 700 ps left.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Outside delay
     - Inside budget
   * - ``in_``, ``cpl_``
     - 460 ps
     - 647 ps for a port flop's clock-to-output or setup and its wire
   * - ``m_axi_``
     - 570 ps
     - 537 ps
   * - ``ring_in_``, ``ring_out_``
     - 3.6 ns
     - 4.4 ns of 8 ns
   * - ``scan_``
     - 40% of the period
     - 60% of the period

Every port has its own flop next to its pin, so those budgets hold a wire and a buffer at most. The tight path at the west edge is ``in_ready``, whose flop is loaded from the write-back limit flop next to the trackers at the east side, a wire of about 250 um.

The flow repairs timing after the clock tree and after global routing on estimated wires, and sign-off times the extracted layout. We compared the two on run 016, endpoint by endpoint: the flow's view from its global-routing database with ``estimate_parasitics -global_routing``, and sign-off's slack on the final layout, both at SS for setup and at FF for hold. Over the 966 endpoints with less than 60 ps of setup slack at sign-off, sign-off read 10 ps worse on average, and by class:

.. list-table:: Flow view against sign-off, run 016
   :header-rows: 1
   :widths: 50 16 16 18

   * - Path class
     - Sign-off worst
     - Flow worst
     - Flow minus sign-off, largest
   * - lane operand select to FP adder stage 1 (setup)
     - -44.9 ps
     - 0.6 ps
     - 47.5 ps
   * - FP64 round-up and result to the write crossbar (setup)
     - -18.2 ps
     - 3.6 ps
     - 51.8 ps
   * - line table lookup line to bank address and line ages (setup)
     - -1.2 ps
     - 28.4 ps
     - 37.2 ps
   * - iterator ``restore_first`` to the word queue (setup)
     - -12.1 ps
     - 0.7 ps
     - 16.9 ps
   * - ``m_axi_`` and ``scan_in`` ports to their registers (hold)
     - -4.1 ps
     - 9.8 ps
     - 25.9 ps
   * - register to register (hold)
     - 6.3 ps
     - 10.0 ps
     - 7.0 ps

The repair after the tree and after global routing therefore works to a setup margin of 40 ps, which covers every class but a few endpoints behind the FP64 round-up bit, whose register is now split by slice, and to a hold margin of 10 ps, which covers the register paths with 3 ps to spare. Hold on core_clk inputs differs more, because a port's budget counts from the mean clock arrival while its register's own clock spreads further once routed, so the flow times those inputs 25 ps earlier than their budget (``ACC_PORT_HOLD_MARGIN``, read only by the flow). Data slew read up to 34% over the 320 ps limit on nets that the repair at global routing had passed, so repair aims 25% under the limit. Timing-driven placement left one crossbar net of run 018 with 150 loads on a single BUFx10, and its extracted slew missed the limit at every corner, so the repair at placement also splits nets of more than 100 loads. That limit is set in the placement repair's own session, and sign-off's constraints have none.

What the repair before routing leaves is mended on the routed database by swapping cells between the R, L and SL flavours, which share outline and pins, so no wire changes. Setup moves the gates of each failing path one flavour faster where their hold slack keeps 15 ps. A pin within 5% of the 320 ps slew limit moves the cell that drives its net one flavour faster under the same guard. Hold moves the gate with the most setup slack on each short path one flavour slower while that slack stays above 20 ps, to the flow's 10 ps hold margin; where the path has no such gate, as on a register output wired straight into the next register's scan input, the launch register itself moves one flavour slower if every one of its pins keeps the 20 ps. On run 017's routed database the last rule took hold from -0.05 to +10.0 ps in the flow's view with 158 swaps, and sign-off's slack check then passed at every corner (hold +9.6 ps at FF). Sizing a cell changes its outline, so its nets must be routed again; that step (``ECO_SIZING``) closed the two slew pins of run 017 but left corner-spacing violations between the rerouted nets and their neighbours, and is off. Where no larger cell reaches the 5% aim, it takes the one with the least slew if that stays 2% under the limit. On run 019's database that would make the crossbar's BUFx6f a BUFx12 and the word queue's BUFx10 a BUFx24, for 307.2 and 312.2 ps in the flow's view, where sign-off reads 322.9 and 321.6 ps now (at the word queue's pin the flow's figure before sizing equals sign-off's). It stays off until its four rerouted nets (with 20 to 80 loads each) have passed sign-off's routing check with the held wiring described under revision A1.

Floorplan
---------

The core outline is fixed at 1.3:1 with a starting utilisation of 52%, counting macros and cells. With 15,600 um2 of macros and about 10,600 um2 of cells that would be 50,400 um2, or about 256 x 197 um. Recomputed from the first synthesis with three lanes, the outline was 287.7 x 222.2 um, a core of 61,795 um2 (runs/004). The RTL was frozen at commit ``a840bd4``, whose synthesis gives 135,213 cells, and 52% of that netlist with its macros at 1.3:1 fixes the outline: a core of 284.634 x 218.700 um (62,249 um2) inside a die of 288.735 x 223.018 um (64,393 um2) (runs/007). Later RTL changes need a reason from a report, a review or a failing test.

The macros block M1 to M4 and have their pins on one side edge, so over a macro only M5 and M7 run north-south and only M6 runs east-west. We therefore keep east-west buses off the macros. The data banks and the tag RAM form a wall along the north edge, two macros high (84 um). The sixteen banks stand in eight columns of two, paired MY and R0 around four channels of at least 14 um that open south into the logic, so every bank's pins face a channel and the crossbar runs north-south. The tag RAM closes the wall at its west end with its pins facing west, next to the match and lookup logic. The descriptor RAM and the two checkpoint RAMs sit along the south-west edge near the iterator, pins toward the logic. The band under the wall holds the pipeline from west to east: ingress and completion at the west pins, iterator and line table, the lanes under the bank channels, then miss handling and the AXI4 registers at the east pins. The ring node sits at the south-east near its pins. The wall ends about 16 um short of the east edge, so the AXI4 pins reach the logic without crossing a macro.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Count
   * - west
     - ``in_`` (322), ``cpl_`` (66)
     - 388
   * - east
     - ``m_axi_`` AW 74, W 291, B 8, AR 74, R 265
     - 712
   * - south
     - ``ring_`` (130), clocks, resets, ``scan_`` (35)
     - 169

Every macro input comes straight from a register at its pins. The macros' clock pins are tapped above the register leaves, so that they arrive about 40 ps before the registers that launch into them. That meets the macros' 50 ps input hold at the fast corner without a chain of hold buffers on each of about 2,000 inputs, and the 40 ps comes out of the setup of those short register-to-macro paths.

The power grid uses the M1 and M2 rails, M5 and M6 straps over the whole core, and M8 and M9 straps that are the block's supply pins. M5 straps stand 5.4 um apart and M8 and M9 straps 20 um apart. M6 runs at 5.0 um, a quarter of the M8 pitch, because an M5-to-M8 via stack needs an M6 pad across the whole M8 strap: at a 5.4 um M6 pitch the two patterns drift against each other, pdngen dropped the stacks on 4 of the 11 VSS and 5 of the 11 VDD M8 straps without a warning, and M5 spans of 60 um in the middle of the band gave 4.98% of drop on VSS (run 010). The floorplan stage now stops on any via that pdngen drops. M8 straps are 0.576 um wide, under the 640 nm that M6 may measure across, since each stack's M6 pad is as tall as the M8 strap over it (the 1.6 um straps of run 014 left 148 M6.W.2 markers). Signals route on M2 to M7. The core clock enters at the middle of the south edge, runs a trunk to the centre of the band and an H-tree to the clock gates, with a target of 350 ps insertion and 80 ps skew, the root gates included.

``flow/clock_tree.tcl`` builds the trunk and the H-tree itself. One buffer sits at the clock pin and one at the middle of the sinks' extent, and five levels below it halve the core in x and y by turns, down to 32 taps, each buffer at the middle of its half so that every tap is the same wire length from the root. The fourth cut has no buffers of its own, so the third level drives four taps. The trunk and H-tree nets are routed at double spacing. Each tap feeds the clock gates in its region and cluster buffers for its ungated registers, so gated and ungated registers see the same number of levels above their branch, and a tap with more than 16 loads gets more buffers beside its own. Those clones load the third level, so a third-level net with more than four loads gets clones of its buffer beside it as well. In run 018 the third-level net over the lanes drove seven buffers at 119 ps of slew at SS, and the lane gates below it were the latest leaves, so every other leaf was padded up to them. The tree builder then makes only the branches below the gates and the cluster buffers. Two levels of its buffers serve up to 86 registers, so a gate with more registers is split into clones of the same cell, clock, enable and test pin, each taking one group of its registers by location, and the ungated registers are grouped the same way. A gate whose registers spread over more than 60 um of half perimeter is split too, at the widest gap between them, because the builder groups a leaf by count and would leave a distant register on a long leaf net, which the router keeps on M2 and M3. Every branch is then two levels deep. The gates are the RTL's ICGx1 until the tree is built, and the script sizes each one by its fanout (ICGx2 up to 17 registers, ICGx4 up to 65, ICGx5 above) in SLVT and moves it to the middle of its registers, where the tree builder would otherwise move it after the H-tree was fixed. The tree's buffers are SLVT too. The tree builder's buffers are BUFx12f at both levels. Small branches are still faster than full ones, so ``flow/after_clock_tree.tcl`` puts BUFx2 pad buffers at the roots of the early branches until their mean arrival is within half a buffer of the latest. A gate's pads go behind it, between its output and its branch, where its enable keeps 60 ps of setup slack after them, because the gate's own clock then arrives earlier by the pads' delay. There they stop with the gate. Pads in front of a gate or a cluster buffer toggle in every cycle, and in run 018 its 1,525 pads, all in front, drew 2.5 mW of the 9.1 mW that the idle block drew. A gate's clock arrives a gate and its branch ahead of its registers, 100 to 200 ps at SS, so a gate's enable has that much less time than a register's input. No gate enable may therefore depend on the lookup decision. The tag port registers load in every cycle, and the flag-bank, bank-access and word-queue gates open for whatever the lookup words address, with the registers behind them keeping their exact load conditions.

The macros' clock pins are taken off the tree for the build. Once the branches are balanced, each macro gets a buffer of its own, driven from a tap or cluster net that passes within 40 um of its clock pin. Of those nets it takes the latest whose clock still reaches the macro's pin at least 60 ps ahead of the earliest register launching into that macro, and pads in front of the buffer take up any further lead of a pad's delay or more. The build aims 20 ps over the 40 ps that the macros' hold needs, because routing took about 20 ps of the lead in run 016 (least 40.7 ps at SS at the build, 20.9 ps after routing, 7.2 at TT and -0.6 at FF), and where no net within reach is early enough the macro takes the earliest one. Hold at the macros' inputs is judged by sign-off and repaired by the flow whatever the lead, so the lead only saves hold buffers. ``make layout-checks`` requires the least lead after routing to be at least 0 ps at SS, TT and FF: below that a macro is clocked after the registers that launch into it. The buffer stands at the net's pin nearest to the macro and drives the wire to the macro itself, so the balanced leaves on that net see only its input. The scan chains visit the registers of one gate's branch together, since neighbours on different branches differ by up to 140 ps in clock arrival and each such step needs hold buffers in shift mode.

Respin
------

Revision A0 carries spare groups on a 28 um grid across the band, in every channel, in the north-west pocket beside the tag RAM and in the east gap, so every cell is within 20 um of one. Each group holds about 3 um2 of NAND, NOR, inverter, AO/OA and mux cells, buffers, a tie cell and a scan flop, about 2% of cell area in all. Spare inputs are tied through M2 or higher, so that an ECO changes nothing below V1.

Revision A1 makes two changes, each an RTL patch in ``eco/`` and a script on the routed A0 database.

1. The write-back limit. A0 keeps a registered 4-bit write-back count next to the trackers and a separate flop loaded from its bit 3 alone, which carries the decision to the west edge. The count's other bits have no load in A0 and are kept in synthesis for this change. A1 loads the limit flop from bit 3 or (bit 2 and bit 1), one AO21 from the spare group beside the flop. The wire from the limit flop to ``in_ready`` is unchanged.
2. A sticky FP overflow flag. A0 already produces each lane's overflow event for the completion record, bit 3 of ``STATUS`` is reserved, the write-one-to-clear strobe of ``STATUS`` exists for ``AXI_WRITE_ERROR``, and the read-data holding register has that bit. A1 takes a spare scan flop on an ungated core clock leaf near the lanes, sets it from the OR of the lanes' events, clears it with the strobe, adds its leg to the read mux and links it into a chain right after a flop of its own clock leaf. Where a lane's event net is driven by an x1 cell over more than 80 um from the driver to its farthest load, the flag's load included, a spare BUFx4 near the driver takes over the net and the driver feeds only the buffer.

In RTL terms the flag loads ``!rst & (event | flag & !(status_clear & access_data[3]))``, where the event is the OR of the three lanes' ``overflow`` flops, which takes 7 to 9 gates. Its read leg ``flag & select_status & !access_write`` is ORed into the D input of ``response_data[3]`` behind the response mux. A ``STATUS`` read never fails and never finishes a table access, so the leg needs no other term. The ``STATUS`` decode is kept as a net of its own in A0, so the leg takes about 4 gates and the whole change 11 to 13 gates and the scan flop.

Each script finds its spare cells and nets by query, connects them, and routes only the changed nets in a scratch session read from the DEF. A changed net keeps the vias on its pins, so M1 and the pins' V1 cuts stay as A0 drew them, and a net that only gains loads keeps its whole wire. Every other net is held so that the router cannot move it. The session keeps only a window of 15 um around the terminals that the router must reach; for a net that keeps its whole wire these are its new pins, since the reset net that the flag joins spans the die. Held nets are first special wiring, and the router routes the changed nets against it. Its checker does not apply corner spacing between a new wire and special wiring, which up to run 018 left corner-spacing marks in the real database that the router had reported clean (19 in change 2 on run 018). So every held net with a shape within 0.2 um of a new wire on the same layer is then written back as ordinary wiring of type FIXED, and the router runs a second time. It never rips up a FIXED net, keeps the new wires in its first three passes and checks every rule between them, and its later passes mend any mark by moving the new wires only. A kept piece on M2 or M3 that ends up under the layer's minimum area, such as a pin via reached by a via from above alone, is lengthened along its track where the spacing rules allow. Afterwards the router's checker runs over the changed nets' surroundings in the real database, written after the pass and read in a session of its own because the checker keeps the design that it read first in a session, and the nets of any violation that involves a changed net are routed again, once, from their pin vias (a net whose cells span more than 60 um keeps its wire); what remains is reported and left to sign-off. Two other forms were tried on run 019's database and dropped: held nets typed FIXED from the start, which made each of the router's passes over the die take about 35 minutes for change 2, and held nets near the changed nets' guides typed ROUTED, which the router took up and left with 264 violations. A1 has its own sign-off configuration, which shares everything but the design, the files and the power run with A0's and adds a frozen comparison with A0's final database: placement, base layers, pins, outline, ports and the clock tree, with the flag flop as the one sink that A1 adds, and M1 unchanged.

The two GDS files are compared layer by layer (``make gds-compare``). Every layer is flattened and XORed in 30 um tiles, and each changed layer is listed with its added and removed polygons and their area. The comparison fails when any layer that the platform's layer map does not name as V1 or a layer above it differs, which includes M1, the front-end and threshold-voltage layers, the cell boundary and any unmapped layer. It also fails when a placed cell or macro of the top cell has moved, appeared or gone, because an empty macro view would escape the XOR. Via cells of the routing are left to the XOR. The spare-cell map (``make spare-map``) lists every group with its location and contents and marks the cells that A1 used, from the list of used cells written by the A1 ECO. This list has one spare instance per line, followed by the name of the change.
