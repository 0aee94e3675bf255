Run 015: the timing ECO on run 014's routed database
===================================================

This run tries the timing ECO on run 014's detailed-route database, by hand with the flow's commands (``make eco`` could not run there, because the floorplan stage's inputs had changed since run 014). It changed the ECO from sizing and hold buffers with a reroute to threshold-voltage swaps alone, and it produced no final database: each attempt was stopped or failed its check, and the last one ran out of memory in a path walk of its own that never ended.

Reroute of the stripped nets
----------------------------

Run 014's ECO repaired setup to +1.5 ps (73 cells sized, 12 pin swaps) and inserted 186 hold buffers, then stripped the wires of 1,830 nets and wrote the database after ``global_route -end_incremental``. In a session of its own, the router assigned tracks to every net of the block (667,690 vertical wires), because every net still had its global-routing guides. The router keeps every wire that it reads as routing it must not touch, so the new tracks lay over the old wires: 3.97 million violations after 60% of the first pass.

With the guides cleared on every net that still had wires (``clearGuides``, 137,621 nets), only the 1,840 stripped nets were given tracks (16,172 vertical wires). Memory still grew at the same rate as in a full route: 19.7 GB after 10% of the first pass and 38.9 GB after 20% on eleven threads; on four threads it grew by about 1 GB every 30 seconds before 10%. Both runs were stopped before the machine's 47 GB ran out. Why the router's first pass holds so much of the block in memory was not traced; a full route of the block peaks at 39.0 GB (run 014).

Flavour swaps
-------------

The kit's R, L and SL flavours of a cell share their outline and pin shapes, so a swap between them leaves every wire as routed. ``flow/eco_timing.tcl`` now repairs by such swaps only, and ``flow/eco_check.tcl`` stops the stage (FLW-0986) on any change but a flavour swap: a new or removed cell or net, a master of another stem, outline or pin shape, or a net whose wire changed in size.

- With the resizer's ``repair_timing -sequence vt_swap`` for setup, 49 swaps reached +0.042 ps in the flow's view (from -49.4 ps, TNS -743.9 ps). The script's own hold swaps then moved 908 cells one flavour slower against the flow's hold margin of 10 ps.
- The check failed that attempt: ``global_route -end_incremental`` (the resizer's swaps crash in the global router's callback unless ``-start_incremental`` has loaded it) destroyed the wires of the 895 nets that the swaps touched. Without the ending, the resizer's own incremental update still destroyed the wires of 134 nets. The check is therefore seen to fail on a real bad input, and ``tests/cases/eco_check_bad.tcl`` (in ``make signoff``) gives it one on purpose: an inverter moved to another drive strength.
- Setup swaps are now made by the script itself, like hold swaps, without the resizer. The first version walked each failing path back from its endpoint through ``start_path`` to find every cell's stage delay; that walk never reached an end (at the launch register, ``start_path`` returns the same point again, seen in run 016), so the session grew without bound. Here it grew beside run 016's detailed routing (33 GB) until the kernel killed both, which cost run 016 its first 28 minutes of detailed routing. It had reported only its starting slack, which matches run 014's sign-off (setup -49.4 ps, TNS -743.9 ps, hold -7.5 ps). The script now reads each path's data pins (``pins``) and swaps every combinational cell on a failing path, and it logs each pass with the session's memory.
