Run 011: global-routing layer adjustments and clock routing rules
=================================================================

Run 010's first detailed-routing pass left 72,865 violations, two thirds of them on M2 and M3, and a standalone global routing of run 009's tree database with the M2 and M3 adjustments raised to 0.55 and 0.4 had ended without overflow. This run put that setting into the flow's global-routing stage (``flow/before_global_route.tcl``, commit ``a55d451``), together with new routing rules for the clock nets, on run 009's clock-tree database (commit ``3bbc6f2``). The adjustments were dropped again, because they cost far more timing than they could save in the router. The clock routing rules stay.

Clock routing rules
-------------------

All 3,560 Rect Only violations of run 010 lie on the nets that carry the tree's double-width rule. M2 to M5 take rectangles only, so a double-width wire and its vias make a non-rectangular shape at every junction. The hook now gives the trunk and the H-tree double spacing at the default width, and the balance pads' nets, which join buffers standing side by side in front of a gate, the default rule:

.. code-block:: text

    [INFO FLW-0980] clock nets: 64 with double spacing, 1513 pad nets at the default rule

Layer adjustments
-----------------

The standalone probe of run 010 had routed no clock nets and had no timing loaded. In the flow's stage the clock nets are routed first with their rules and the signal nets are timing-driven, and there the same setting did not converge:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Setting (M2, M3)
     - Overflow
     - Timing at global routing, SS, before repair
   * - 0.25, 0.25 (platform, run 009)
     - none after 8 extra rounds
     - -194.5 ps, TNS -4.4 ns (probe)
   * - 0.55, 0.4
     - still overflowing after 30 rounds, mostly horizontal, in the bank channels and their mouths (stage stopped)
     - not reached
   * - 0.5, 0.35
     - none, after the router dropped the rule of one H-tree net (GRT-0273) and ran 11 more rounds
     - -332.4 ps, TNS -27.4 ns, 758 endpoints; -196.5 ps and -2.3 ns after the stage's repair (RSZ-0062)
   * - 0.55, 0.4 in the band, 0.25 from 10 um below the macro wall up
     - none, after GRT-0273 on the same net and 14 more rounds
     - -402.4 ps, TNS -37.3 ns (probe)

The rounds that clear the overflow detour nets around the crowded gcells. At 0.5 and 0.35 the worst path was bank 14's read data into the victim registers, whose net left the macro at (254, 179) for sinks at (178, 130) and was sent down to y = 44 um and back on M2 and M3, a detour of about 170 um:

.. code-block:: text

    u_cache/u_crossbar/g_bank[14].u_bank/u_macro/rd_out[37] (fakeram_256x64)   82.9 fF
    u_cache/u_crossbar/_19813_/Y (AO221x1_ASAP7_75t_SL)                         916.5 ps
    u_cache/u_crossbar/victim_data[229]$_DFFE_PP_/D                             slack -197.5 ps

Run 009's stage had repaired the platform setting to +0.5 ps at global routing. A setting that starts from 330 to 400 ps and 27 to 37 ns of TNS at global routing, and keeps 200 ps after repair, is not nearly met, so detailed routing was not started on it, and the stage keeps the platform's 0.25 on every layer (``d63f785``). Keeping M2 and M3 clear must come from placement instead, for example from cell padding in detailed placement, which widens the gaps between the M1 pins that M2 reaches. That needs a new placement and is not tried here.

What was not run
----------------

Detailed routing was not run on any of these databases, so their effect on the router's violations is not measured. The probes ran the stage's commands (``pin_access``, then ``global_route`` with 30 congestion rounds) on two threads with the flow's design loaded, and reported timing after ``estimate_parasitics -global_routing`` without repair.
