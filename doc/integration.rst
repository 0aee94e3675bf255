Integration notes for acc_engine
================================

``acc_engine`` is delivered as one flat hard block in ASAP7, placed once for each of the NIC's two ports. It is a rectangle of 288.735 x 223.018 um with its signal pins on three edges: ingress and completion on the west, the AXI4 master on the east, and the register ring, clocks, resets and scan on the south. The supply pins are the block's M8 and M9 straps. Inside, seventeen of the twenty SRAM macros form a wall along the north edge and the other three sit in the south-west corner, and the logic fills the band below the wall. What the block does at its ports and registers is specified in *Interface of acc_engine*, and how it is built in *Implementation plan of acc_engine*.

The block is not signed off yet. The closing database is run 023 (the RTL of ``205b211``), on which sign-off passes every check at the targets (setup +16.0 ps at SS, hold +8.8 ps at FF, worst clock slew 25.2 ps); its clock insertion is 331.8 ps and its skew 48.1 ps at SS, its static IR drop 2.55% and its power 167.5 mW on the workload run. Revision A1 has not been rebuilt from it. Tables below that name run 016 come from an earlier full run and have not been measured again on run 023; their figures can differ by a few percent. Figures that come from the constraints or the specification hold for every run.

Outline and views
-----------------

.. list-table:: Outline
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 288.735 x 223.018 um (64,393 um2), origin at the south-west corner
   * - Core
     - 2.052 to 286.686 um in x, 2.160 to 220.860 um in y
   * - Signal pins
     - M4 on the west and east edges, M5 on the south edge, each 0.192 x 0.024 um
   * - Supply pins
     - VDD and VSS straps on M8 (horizontal) and M9 (vertical)
   * - Routing inside the block
     - M2 to M7 for signals and clocks
   * - Obstruction in the abstract
     - M1 to M9 over the whole outline, apart from the pins
   * - Macros
     - 18 fakeram_256x64, 1 fakeram_256x128, 1 fakeram7_64x256
   * - Standard-cell area
     - 19,571 um2 (run 016)
   * - Utilisation
     - 56.9% of the core, macros included (run 016)

The abstract blocks every metal layer over the block, M8 and M9 included, so the chip cannot route across it. The chip's power grid connects to the M9 straps from above.

Views
~~~~~

``make views`` builds the final database if needed and writes the hand-off views to ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - View
     - File
     - Contents
   * - Layout
     - ``6_final.gds``
     - the final layout. The fakeram macros have no layout in the kit, so their cells are empty.
   * - Abstract
     - ``acc_engine.lef``
     - outline, pins, supply straps and obstructions
   * - Timing model, slow
     - ``acc_engine_slow.lib``
     - SS, 0.63 V, 100 C
   * - Timing model, fast
     - ``acc_engine_fast.lib``
     - FF, 0.77 V, 0 C
   * - Netlist
     - ``6_final.v``
     - flat Verilog of the final database, without supply pins, tap or fill cells
   * - Parasitics
     - ``6_final.spef``
     - extracted from the final database. ASAP7 has one set of extraction rules, so the same SPEF serves every corner.
   * - Constraints
     - ``6_final_func.sdc``, ``6_final_shift.sdc``
     - one file for each mode, as sign-off reads it (below)

Each timing model is written in a separate OpenROAD session, one for SS and one for FF, because with both corners loaded in one session the fast model took the slow clock-to-output delays. The models are generated from the final database, its SPEF and a copy of its SDC without the ``set_driving_cell`` lines. The constraints drive each input with a BUFx4 (``constraints/common.sdc``), and ``write_timing_model`` would otherwise add that buffer's delay to the arcs from the clock pins. That is about 25 ps of hold that the chip does not see, since its clock tree drives the pin.

The SDC of each mode is written from ``constraints/func.sdc`` or ``constraints/shift.sdc`` on the final database, as sign-off reads them, with each port delay resolved to its reference register and the driving cells and loads kept. The functional mode holds ``scan_en`` at 0 with ``set_case_analysis``, and the shift mode holds it at 1. The flow's own settings (``scan_en`` left free, and hold on core_clk inputs repaired 25 ps beyond the budget) are left out. The Liberty models are written from the functional file without its ``set_driving_cell`` lines. For timing at the chip level the Liberty models are the view to use. The SDC, netlist and SPEF serve a flat run of the block on its own.

Ports
-----

The pins are placed by ``flow/pins.tcl``. Completion sits at the south end of the west edge with ingress above it, clear of the RAMs in the south-west corner. The AXI4 channels run from south to north in the order B, AR, AW, R, W. On the south edge the core clock and its reset sit in the middle with the core scan chains on either side, and the ring with its clock, reset and chain 16 takes the eastern third.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Ports
     - Pins
     - Span and pitch
   * - west
     - ``cpl_`` (66), ``in_`` (322)
     - 388
     - y = 53.2 to 218.8 um, 0.38 to 0.43 um apart
   * - east
     - ``m_axi_`` B 8, AR 74, AW 74, R 265, W 291
     - 712
     - y = 4.1 to 218.8 um, 0.29 to 0.34 um apart
   * - south
     - ``scan_`` 0 to 15 and ``scan_en`` (33), ``core_rst_n``, ``core_clk``, ``ring_rst_n``, ``ring_clk``, ``scan_`` 16 (2), ``ring_`` (130)
     - 169
     - x = 121.4 to 284.4 um. ``core_clk`` is at x = 144.35 um and ``ring_clk`` at x = 191.63 um

Budgets, drivers and loads
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every output comes straight from a flip-flop, and every input other than a ready, ``m_axi_rvalid``, ``m_axi_bvalid`` and ``ring_in_valid`` is registered in its first flip-flop, as the interface specification requires. The outside delays below are the specification's and stand in ``constraints/func.sdc``. The inside budget is what remains of the period after the outside delay and the setup uncertainty of 35 ps, and it must hold the port register's clock-to-output or setup and its wire. Minimum delays are 0.

.. list-table:: Port budgets, functional mode
   :header-rows: 1
   :widths: 30 14 18 18 20

   * - Ports
     - Clock
     - Outside delay
     - Inside budget
     - Load on outputs
   * - ``in_``, ``cpl_`` (abutting neighbour)
     - ``core_clk``
     - 460 ps
     - 647 ps
     - 4 fF
   * - ``m_axi_`` (host fabric)
     - ``core_clk``
     - 570 ps
     - 537 ps
     - 8 fF
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 3.6 ns
     - 4.4 ns
     - 8 fF
   * - ``scan_in``, ``scan_out`` 0 to 15, ``scan_en``
     - ``core_clk``
     - 457 ps (40%)
     - 650 ps
     - 4 fF
   * - ``scan_in``, ``scan_out`` 16
     - ``ring_clk``
     - 3.2 ns (40%)
     - 4.8 ns
     - 4 fF

Each input is assumed to be driven by a BUFx4_ASAP7_75t_R, and each output sees the load in the table. The reset inputs are bounded to one core period (1142 ps) like a clock crossing and have no hold check, because each is asserted asynchronously and synchronised in every domain that uses it.

The flow buffers each used port at its pin, mostly with a BUFx2, and the clocks enter a BUFx16f (``core_clk``) and a BUFx12f (``ring_clk``). Input pin capacitance at SS is 0.85 fF in the median and at most 6.6 fF (``m_axi_rresp[1]``), and ``core_clk`` and ``ring_clk`` present 2.7 and 7.7 fF (run 016's slow Liberty).

Port registers
~~~~~~~~~~~~~~

No script fixes the port registers next to their pins. Timing-driven placement puts them there, since the inside budgets leave room for little more than a buffer and a short wire. We read run 016's final database, following each port through its buffers to its register, and measured the Manhattan distance from the pin to the register.

.. list-table:: Distance from pin to port register, run 016
   :header-rows: 1
   :widths: 40 14 14 32

   * - Ports
     - Registers
     - Median
     - Largest
   * - ``in_data``, ``in_hdr``, ``in_valid``
     - 277
     - 9 um
     - 41 um (``in_data``)
   * - ``in_ready``, ``cpl_data``, ``cpl_valid``
     - 39
     - 6 um
     - 40 um (``cpl_valid``)
   * - AXI4 R and B inputs
     - 266
     - 8 um
     - 71 um (``m_axi_rid``)
   * - AXI4 outputs
     - 384
     - 19 um
     - 130 um (``m_axi_wvalid``)
   * - ``ring_in_data``
     - 64
     - 5 um
     - 22 um
   * - ``ring_out_valid``, ``ring_out_data``
     - 65
     - 33 um
     - 49 um

The count leaves out constant outputs, unread inputs, the ready inputs, which act on logic by design, and ``m_axi_bvalid``, ``m_axi_rvalid`` and ``ring_in_valid``, which reach their registers through an AND gate or a clock gate's enable. The farthest AXI4 registers are the control flops of the W and R channels (``m_axi_wvalid``, ``m_axi_wstrb``, ``m_axi_wlast``, ``m_axi_rready``, 103 to 130 um). In run 016's sign-off all port paths met their setup budget, since the 22 failing setup endpoints all lie inside lane 1, and hold failed only on the ``scan_in`` paths described under Scan. The scan ports reach the first or last flop of their chain, 28 to 239 um away, and meet their setup budget of 40% of the period.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The Liberty arcs count from the clock edge at the block's clock pin, so they contain the block's own insertion delay. Setup at the pin is therefore mostly negative and hold is long.

.. list-table:: Liberty arcs at the pins, run 016 (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - SS
     - FF
     - Arc
   * - west inputs
     - -161 to 119
     - -135 to 13
     - setup
   * - 
     - 150 to 197
     - 131 to 159
     - hold
   * - west outputs, 4 fF
     - 401 to 480
     - 263 to 300
     - clock to output
   * - AXI4 inputs
     - -190 to -74
     - -152 to -73
     - setup
   * - 
     - 151 to 232
     - 126 to 176
     - hold
   * - AXI4 outputs, 8 fF
     - 412 to 638
     - 270 to 403
     - clock to output
   * - ring inputs
     - -7 to 60
     - -19 to 28
     - setup
   * - 
     - 5 to 34
     - 17 to 38
     - hold
   * - ring outputs, 8 fF
     - 212 to 305
     - 125 to 166
     - clock to output
   * - ``scan_in`` 0 to 15
     - -192 to -138
     - -149 to -119
     - setup
   * - 
     - 171 to 240
     - 143 to 176
     - hold
   * - ``scan_out`` 0 to 15, 4 fF
     - 415 to 614
     - 264 to 402
     - clock to output

The positive setup of the west inputs is ``cpl_ready``, which acts through logic on the completion output register. ``scan_en`` has a hold arc only, because the SDC behind the models drops its setup in the functional mode.

Several output bits are constant and several input bits are not read, as the specification fixes them. The reserved completion bits (``cpl_data[15]`` and ``cpl_data[63:38]``) are 0. The AXI4 address bits 5 to 0, ``arid[3]`` and ``awid[3]``, and the length, size, burst, cache and protection fields are constant. ``in_hdr[63:20]``, ``m_axi_rresp[0]``, ``m_axi_bresp[0]`` and ``m_axi_rlast`` are not read.

Clocks and modes
----------------

``core_clk`` runs at 875 MHz (1142 ps) and ``ring_clk`` at 125 MHz (8 ns). They are asynchronous to each other, and each crossing between them passes a two-flop synchroniser or a bus held stable by the register handshake. The constraints bound each crossing path to one core period without clock latency and drop its hold check, so the chip can treat the two clocks as unrelated.

.. list-table:: Modes
   :header-rows: 1
   :widths: 16 20 20 14 30

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``
     - Port delays
   * - ``func``
     - 875 MHz
     - 125 MHz
     - 0
     - as in the budget table
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1
     - 4 ns (40%) on every port

Both modes use a setup uncertainty of 35 ps and a hold uncertainty of 8 ps, and 5% of early and late derate on cells and wires. In ``shift`` each port stays on its functional clock, so the ring ports and chain 16 are timed against ``ring_clk`` at 100 MHz.

Clock insertion and the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the middle of the south edge, runs a trunk to the centre of the band and an H-tree down to the clock gates, and the insertion delay is counted from the pin with the root gates included. ``ring_clk`` has a small tree of its own.

.. list-table:: Clock arrival at the registers, run 016 (ps, ``make layout-checks``)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Clock, corner
     - Earliest
     - Mean
     - Latest
     - Skew
   * - ``core_clk``, SS
     - 265
     - 306
     - 361
     - 96
   * - ``core_clk``, TT
     - 212
     - 246
     - 299
     - 87
   * - ``core_clk``, FF
     - 185
     - 215
     - 268
     - 82
   * - ``ring_clk``, SS
     - 103
     - 122
     - 142
     - 39
   * - ``ring_clk``, FF
     - 65
     - 77
     - 92
     - 27

The specification asks for 350 ps of insertion and 80 ps of skew on ``core_clk``, so run 016 misses the insertion at SS and the skew at every corner. The Liberty models carry the tree as minimum and maximum clock-tree paths (``core_clk`` 214 and 351 ps at SS, 157 and 263 ps at FF, ``ring_clk`` 83 and 120 ps at SS, 56 and 83 ps at FF, run 016).

A port budget counts from the clock's mean arrival at the block's registers, not from the clock pin. ``constraints/func.sdc`` asks the ``at_mean_arrival`` procedure for each clock. Once the tree is built it returns the clock together with a ``-reference_pin``, which is the clock pin of the register whose arrival lies nearest the mean of all registers, taken over all corners, with the macros left out. Before the tree it returns the clock alone. Each input and output delay is then set against that pin, so the 460 ps of an ingress input start when the clock reaches an average register of the block. In run 016's SDC the reference is ``u_cache/u_crossbar/victim6_line[39]`` for ``core_clk`` and ``u_ring/in_data[1]`` for ``ring_clk``.

For the chip this means that a neighbour whose flops see the clock when the block's registers do on average gets the whole outside delay. The chip's tree should therefore reach the block's ``core_clk`` pin earlier than the neighbour's flops by about the block's mean insertion (306 ps at SS in run 016). The flow repairs hold on ``core_clk`` inputs against an arrival 25 ps earlier than the budget, because a port register's own clock spreads further once routed, but the budget that the chip must meet is the one in the table.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted asynchronously. Each is synchronised, assertion and release alike, by two flip-flops in each domain that uses it, and every flop with a reset takes it synchronously. The clocks must therefore run during a reset. The behaviour of each reset is specified in *Interface of acc_engine*, section Resets, and the figures that integration needs are these.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Minimum low time
     - What the chip must provide
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles (9.1 ns)
     - The host fabric keeps running and answering, because the AXI4 master drains its bursts before the core leaves reset. ``in_ready`` rises two cycles after the drain and the reset have both ended at the earliest. Ring requests during the reset and the drain are answered with the error code, except a read of ``STATUS``, whose ``DRAIN`` bit is 1 until the drain ends.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles (32 ns)
     - The ring master sends nothing while ``ring_rst_n`` is low and for three ``ring_clk`` cycles after it rises. The next node can still see up to three words from ``ring_out`` in the first three ``ring_clk`` cycles of the reset, at power-up with any content.
   * - both together
     - 28 ``core_clk`` and 4 ``ring_clk`` cycles (32 ns), overlapping
     - A cold reset. The chip must reset the host fabric with it, because the AXI4 master and its trackers are cleared without a drain in cycle 27 or 28, counting the ``core_clk`` cycle in which the later of the two resets falls as cycle 0. Before that the master drains, so ``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` can be high in the fabric's reset, which must therefore cover cycles 27 and 28.

At power-up the chip applies the cold reset with both clocks running, and the two resets may be released in either order. Two resets that are low together for 20 ``core_clk`` cycles or fewer, such as a core reset that falls near the end of a ring reset, are not a cold reset. The master then drains as for a core reset alone, so the host fabric must keep running and must not be reset. Any longer overlap is a cold reset, with the fabric reset too. Note that a ring reset of its minimum length is already 28 core cycles long, so a ring reset that lies wholly inside a core reset is a cold reset, and the chip must either reset the fabric with it or keep the core reset out of all but 20 cycles of the ring reset. An overlap of 21 to 27 ``core_clk`` cycles must be avoided, because the synchronisers leave it open whether the master drains or is cleared. ``in_ready`` and ``cpl_valid`` are low while the logic behind them is in reset.

Scan
----

The block has 17 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 15 hold the ``core_clk`` flops and chain 16 the ``ring_clk`` flops, so no chain crosses a clock domain. The reset synchronisers are not scanned. ``flow/scan_stitch.tcl`` stitches the chains after global placement, by location and clock branch, and each chain runs north through one strip of the band and back south, so both of its ends are near the south pins.

.. list-table:: Chains, run 016 (scan report of the flow)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Chains
     - Clock
     - Flops each
     - Data at ``scan_out``
   * - even, 0 to 14
     - ``core_clk``
     - 1,147
     - inverted
   * - odd, 1 to 15
     - ``core_clk``
     - 1,148
     - true
   * - 16
     - ``ring_clk``
     - 224
     - true

That is 18,584 scan flops. The 124 scan flops of the spare groups are not in any chain. Chain lengths follow placement, so the closing run will give its own.

The kit's scan flops (SDFH) have a QN output only, and each flop's QN feeds the next flop's scan input, so each flop inverts the shifted data once. A chain of odd length delivers the complement of what was shifted in, and one of even length delivers it true. Run 016's chains contain no other inverter. The test program must take the polarity of each chain from its length.

For shift, ``scan_en`` is held at 1 and both clocks run at 100 MHz. ``scan_en`` also drives the test pin of the clock gates, so all gated flops shift. In the functional mode ``scan_en`` must be held at 0, and ``scan_out`` is undefined there. ``make scan-shift`` shifts a pattern through all 17 chains of run 016's final netlist in 1,244 cycles and passes.

Each ``scan_in`` and ``scan_out`` port has a BUFx2 at its pin (34 in run 016). Run 016's sign-off read hold 4.1 ps short at FF on 19 ``scan_in`` paths, so after that run the flow puts two more buffers behind each ``scan_in`` buffer, which add about 20 ps at FF. That change has not been through a full run yet.

Power
-----

The supply pins are the block's top two straps. M9 straps are 1.6 um wide and run north to south from y = 2.151 to 220.869 um, VSS at x = 5.252 + 20k um (15 straps) and VDD at x = 15.252 + 20k um (14 straps). M8 straps are 0.576 um wide and run east to west across the core, VSS at y = 5.872 + 20k um and VDD at y = 15.872 + 20k um (11 each). Below them the grid uses M5 and M6 straps and the M1 and M2 rails (``flow/pdn.tcl``, and *Implementation plan of acc_engine*, section Floorplan). The chip connects to the M9 straps. The SRAM macros take their supply through their M4 pins, which join the M5 straps that cross them.

The specification allows a static IR drop of 3% on each rail, counting 3 mW for each active SRAM. Sign-off's analysis feeds each rail at the block's M9 straps, takes the power of the workload, and adds 3 mW to each of the 20 macros on top of their Liberty power, as if all were active at once.

.. list-table:: Static IR drop, run 016 (sign-off, TT, 0.7 V)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Rail
     - Worst drop
     - Share of 3%
     - Left for the chip's grid
   * - VDD
     - 12.7 mV (1.82%)
     - 61%
     - 1.18% (8.3 mV)
   * - VSS
     - 14.1 mV (2.02%)
     - 67%
     - 0.98% (6.9 mV)

The drops of the block and the chip add, since the block's analysis holds its M9 straps at the ideal supply. The chip's grid down to the M9 straps must therefore drop no more than the figure in the last column for the sum to stay within 3%. The block's limit judges it against the whole 3%, so a share for the chip that is larger than what run 016 leaves needs a tighter block limit.

The power behind these figures is 165.2 mW in run 016 (53.5 mW of standard cells, 51.7 mW of macro power from the fakeram Liberty and 60 mW added for the macros), about 236 mA on each rail at 0.7 V. In the bench's idle window the block drew 116.8 mW, of which 7.1 mW is standard cells (``make idle-power``). Dynamic drop has not been analysed.

SRAM models
-----------

The fakeram macros come with a typical timing view only, and that one view serves the SS and the FF corner. Any figure that rests on the macros is therefore an estimate: paths into and out of the macros, the macros' input hold and the lead of their clocks, their power and with it the total power and the IR drop. ``constraints/common.sdc`` derates the macros' delays by 10% early and late, twice the 5% that covers on-chip variation elsewhere, because the missing corners are not known. The port arcs in the Liberty models do not pass through a macro, because each port has a register of its own next to its pin. The macros also have no layout in the kit, so the block's GDS holds them as empty cells.

Revision A1
-----------

Revision A1 is a metal-only respin of A0. No cell moves and nothing below V1 changes, so A1 keeps A0's outline, pins, supply straps and constraints. Both revisions are delivered with the same ports and the same set of views. *Interface of acc_engine*, section Revision A1, specifies the two changes, and both are seen only at ports and registers that A0 already has.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - A0
     - A1
   * - ``in_ready``
     - low while 8 write-backs are outstanding
     - low while 6 write-backs are outstanding
   * - ``STATUS`` bit 3
     - reserved, reads 0, writes ignored
     - ``FP_OVERFLOW``, sticky, write 1 to clear
   * - ``ID``
     - 0xACC00001
     - 0xACC00001

In A1 ``in_ready`` is already low in the cycle of the sixth burst's AW handshake. When a B handshake in cycle ``b`` takes the count below six, ``in_ready`` stays low up to cycle ``b + 3`` and can rise in cycle ``b + 4`` at the earliest. The change gives the host fabric's new response path slack. ``FP_OVERFLOW`` is set by any FP sum of two finite operands that rounds to an infinity and is cleared by a ``STATUS`` write with bit 3 set. Software cannot tell the revisions apart by ``ID``.

The flag's flop is a spare scan flop on an existing ungated ``core_clk`` leaf, and it joins a chain right after a flop of that same leaf, at the pair nearest to it, so that the hold check at its scan input sees no skew between leaves. That chain is one flop longer in A1, so the polarity of its ``scan_out`` flips. In run 020 (A1 from run 019) it is chain 4, which grows from 1,152 to 1,153 flops; the flag sits between ``u_iterator/u_word_queue/entry[75]`` and ``entry[86]``.

Open items
----------

The following are open or have no figure yet.

* Data slew is over 320 ps on 7 pins at SS and 3 at FF in run 019, by at most 2.9 ps, in A0 and A1 alike.
* A1's layout (run 020) has one M3 corner-spacing mark at (38.73, 99.84) um that sign-off's DRC finds, where a new wire of the flag change meets an old one, so A1's GDS is not a tape-out view yet. A1's views (``make a1-views``) are built from it.
* The pin-to-register distances above come from one reading of run 016's database. No check in the repository measures them.
* The slew that the chip's tree delivers at ``core_clk`` and ``ring_clk`` has no limit derived for it. The block was timed with a BUFx4 driving each clock pin.
* Dynamic IR drop has not been analysed.
