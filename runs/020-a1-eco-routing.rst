Run 020: revision A1 from run 019, with held wiring that the router checks
=========================================================================

This run builds revision A1 from run 019's final database with ``make a1-layout`` at ``02562c3``. Run 019's A0 flow was run again first, since the ECO scripts are inputs of its ECO stage, and gave a byte-identical final DEF and netlist, so run 019's sign-off stands for it.

Cause
-----

Up to run 018 the ECO's scratch router held every unchanged net as special wiring. Its checker does not apply corner spacing between a new wire and special wiring, so the wires came back clean from the scratch session and broke the rule in the real database (run 018's A1: 14 corner-spacing marks between change 2's new wires and held ones, and 2 minimum-area marks on spare tie nets). Routing the nets of each mark again, with their neighbours released or with keep-outs, left all of them.

The two minimum-area marks had a cause of their own. A net that loses pins keeps its wire minus the stubs that lead nowhere, and the pruning counted a via's minimum-area patch as a branch, so it dropped the patch and kept the bare via pad.

Fix
---

``flow/eco_route.py`` (``e1cad70``) now routes twice in the scratch session. The first run holds every unchanged net as special wiring, as before. Then every held net with a shape within 0.2 um of a new wire on the same layer is encoded again as ordinary wiring of type FIXED, and the router runs a second time. The router reads a FIXED net as fixed, never rips it up and runs every pass in its incremental mode, so the new wires stay as they are in its first three passes while its checker applies every rule, corner spacing included, between them and the FIXED wiring; its later passes mend any mark by moving the new wires only. The window of the session is now the box of the terminals that each net's router must reach, grown by 15 um; a net that keeps its whole wire needs only its new pins there, which matters for the core reset net that the flag joins and that spans the die. A minimum-area patch now goes only with the via under it.

Three other forms were tried first, on run 019's database, and dropped:

.. list-table::
   :header-rows: 1

   * - Held nets
     - Change 1 (5 nets)
     - Change 2 (26 nets)
   * - Special wiring only (run 018's A1)
     - clean
     - 16 to 19 marks in the real database
   * - Every held net in the window typed FIXED from the start
     - clean, 552 s
     - first pass 30% done after 10 min at 17.5 GB, stopped
   * - Held nets within 1 um of the changed nets' guides typed FIXED from the start (7,108 nets for change 2)
     - clean, 179 s of routing, 4.6 GB
     - first pass 80% done after 28 min at 20 GB, stopped
   * - Held nets within 1 um of the guides typed ROUTED, without guides
     - 264 marks left, 8 held nets moved by the router
     - not run
   * - Special wiring, then FIXED within 0.2 um of the new wires (first version: on any layer)
     - clean, 36 s of routing, 2.2 GB (184 FIXED nets)
     - 0 marks after the second run, 327 s, 6.5 GB (4,125 FIXED nets); stopped in a check that compared every FIXED net's wire before and after, which took longer than the routing and is gone, since the router never writes a FIXED net back

Result
------

``make a1-layout`` at ``ca496e7`` (four fixes to the window and the kept wires followed the first runs at ``e1cad70``: the flag's ``lane_overflow`` nets were joined outside the window until a new pin of a kept wire counted as new and took the nearest old shape into the window).

.. code-block:: text

    [INFO FLW-1050] eco route round 1: 5 nets, 134 s in all, 36.8 s routing, peak 2.20 GB
    [INFO FLW-1056] eco check: 0 violations within 23.0 x 14.3 um, 0 nets in them, 10 s
    eco route: 659 tiles of 5 um kept, 229293 cells and 107633 special shapes outside them removed, 103 s
    eco route: first run 218.3 s; 1183 held nets within 0.2 um of the new wires on their layers typed FIXED, 334 s
    [INFO FLW-1050] eco route round 1: 26 nets, 457 s in all, 340.7 s routing, peak 6.95 GB
    [INFO FLW-1056] eco check: 3 violations within 148.0 x 109.9 um, 5 nets in them, 115 s
    [INFO FLW-1050] eco route round 1: 28 nets, 143 s in all, 24.1 s routing, peak 3.23 GB
    [INFO FLW-1056] eco check: 4 violations within 161.3 x 118.3 um, 6 nets in them, 129 s
    [WARNING FLW-1055] eco route: the router's checker still finds violations on 6 nets after 2 passes

Change 1 comes back clean. Change 2 falls from 16 marks (run 018's database, special wiring only) to 3 after the first pass and 4 after the second, in which the two held nets of the marks were routed again:

.. code-block:: text

    Corner Spacing   lane_overflow[2] / u_iterator/u_word_queue/net19457   (38.718, 99.835) M3
    Corner Spacing   u_cache/u_tag/net16700 / u_registers/_0583_           (156.155, 16.290) M2
    Min Area         spare_28_tie                                          (70.056, 100.237) M3
    Lef58EolKeepOut  u_iterator/u_word_queue/net19457 / net19424           (34.866, 99.739) M3 (second pass)

The scratch router reported none of them in either run, with the neighbours typed FIXED. Each lies where a new wire meets a kept shape (the part of an old wire that a net keeps, which the scratch session holds as a pin): the router's checker skips a corner whose two sides are both fixed, and a kept shape is fixed there while it is an ordinary wire in the real database. The minimum-area mark is a kept piece of the spare tie net that the router cannot touch. Routing a net with its kept pieces released (kept metal given to the router, M1 and V1 kept) is the next step.

Time: both changes took about 16 minutes in their scratch sessions and checks, against 31 minutes for run 018's A1, and the peak was 7.0 GB (run 018: 7.5 GB).

Sign-off
--------

``signoff run signoff/acc_engine_a1.toml -j 8 --record`` at ``ca496e7`` (43 minutes): SIGNOFF FAIL, 24 checks pass, among them ``frozen`` (6 of 6), ``equiv``, ``gatesim`` (24 of 24), ``lvs``, ``slack`` (setup +23.6 ps at SS, hold +8.7 ps at FF) and ``clocks``.

.. code-block:: text

    OPEN  routing      4 of 6 items passed, 2535 s
            fail rules/Corner_Spacing/M3: 1 ... lane_overflow[2] and u_iterator/u_word_queue/net19457 at 38.727 99.835 um
            fail rules/Min_Area/M3: 1 ... spare_28_tie at 70.065 100.251 um
    FAIL  drc          3 of 4 items passed, 1111 s
            fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (38.73, 99.84) in acc_engine
    OPEN  electrical   9 of 13 items passed, 702 s      (A0's 7 pins at SS and 3 at FF, no new one)
    ERROR power        0 of 1 items passed, 404 s
    ERROR ir           0 of 1 items passed, 404 s
    SIGNOFF FAIL acc_engine_a1 (not signed off): 24 passed; failed: power, ir, drc; open: routing, electrical

Power and IR drop stopped on the run name in A1's configuration, which named the workload by its old plusargs; with ``workload = "test=workload,cases=cases"`` the two pass (``--only power,ir``: 166.8 mW, 2.49% on VSS). The DRC mark is the router's corner-spacing mark at the same place, and the M2 corner-spacing and end-of-line marks of the flow's checker are not marks for sign-off. The flag's two long nets, 659.3 and 583.2 ps in run 018's A1, now pass the slew limit with their spare BUFx4s.

``make a1-own-checks``: spare cells 1 and 13 (at most 30), the GDS comparison (nothing below V1 changed, every placed instance where it was, M1 with 16 more polygons inside existing pins and an empty XOR), insertion 335.2 ps and skew 56.6 ps at SS, the scan shift through all 17 chains (chain 4 grows from 1,152 to 1,153 flops with the flag), and the reset check on A1's netlist, all pass. ``make a1-views`` and ``make spare-map`` ran on this database.

Not done: the whole A1 sign-off again with the corrected run name, and ``signoff run --release``, since neither revision passes.
