Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan, and who worked concrete cases through it. A second review of the plan followed later, again from the plan and the requirements alone. Rows T are faults found in the implementation. The mends of T3 to T6 were reviewed the same way, from the requirements, the plan and the specification, and rows U are that review's findings. Each finding below was checked against the plan and fixed in it, or is kept with its reason. The cover column names the bench run (``+test=NAME``) or the flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Cover
   * - R1
     - A same-bank column stride filled a one-entry write buffer, and the next deferred write was lost.
     - serious
     - Every issued word reserves its bank's read slot (cycle 6) and write slot (cycle 12) in lookup and waits if either is taken. Nothing is buffered.
     - ``types`` (column with a 2 KiB row pitch), pipeline model
   * - R2
     - A dependent eight cycles behind its predecessor read the old word while the predecessor's write still waited in the buffer.
     - serious
     - Writes land exactly in cycle 12. A dependent four or five cycles behind takes R12 or R13, six is impossible, and from seven on the bank holds the new value. A line stays referenced until its last write lands.
     - ``dependents`` (distances 1 to 10, with and without other words on the bank), pipeline model
   * - R3
     - The beat behind a miss read the tag RAM in the allocation cycle and allocated the same line a second time.
     - serious
     - Match compares each word with the group in lookup, and an allocation write holds the tag port for its cycle.
     - ``misses`` (missing contiguous stream, host memory checked after a flush), pipeline model
   * - R4
     - A 4-byte stream starting at 4 mod 8 ran at 6.4 bytes per cycle.
     - serious
     - The word queue joins a pair split by a beat boundary and holds the first half at most one cycle.
     - ``workload`` (misaligned FP32 window)
   * - R5
     - With three lanes the beat-per-cycle pipeline gave 16 bytes per cycle.
     - serious
     - The word queue packs words into groups of ``LANES`` across beats. With three lanes the bank map steps by 5 banks for each pair of lines, so a contiguous stream stays conflict-free after a lost cycle too (run 003 showed the loss with a step of 1).
     - ``workload`` (figure ``lanes`` and the misaligned FP32 window), bank map enumeration in ``make model``
   * - R6
     - Delaying the macros' clock raised their 58 ps input hold need.
     - serious
     - Macro clock pins are tapped about 40 ps early, and every macro input comes from a register at its pins.
     - sign-off timing at SS and FF, skew script
   * - R7
     - A core reset during a ring read cleared the held data before the ring side sampled it.
     - serious
     - The core end of the handshake is reset only by the ring reset, and answers with the error code during a core reset.
     - ``resets`` (core reset in each cycle of a ring read)
   * - R8
     - A core reset left an AXI4 burst half sent and stale responses open.
     - serious
     - The AXI4 master drains before the rest of the core is released, and ``STATUS.DRAIN`` shows it.
     - ``resets`` (bursts, fills and write-backs in flight), protocol checker
   * - R9
     - A failed fill became dirty and its eviction overwrote host memory.
     - serious
     - A fill error leaves the line invalid and marks its packets. A write-back error sets a sticky bit, logs the address and marks the next flush completion.
     - ``errors``
   * - R10
     - The A1 overflow flag could not be one flop on the ring side.
     - serious
     - The flag sits in the core-side ``STATUS`` register, whose strobe and holding bit exist in A0, near an ungated leaf with a spare group.
     - A1 ECO run
   * - R11
     - A cells limit of 100,000 lets synthesis reach 150,000.
     - serious
     - No change. The 50,000 are an estimate and ``LANES`` is set at the first synthesis to come nearest it.
     - size check, synthesis record
   * - R12
     - Line table and tag unit budgets were low.
     - minor
     - Planned at 7,500 and 4,000 cells.
     - synthesis record
   * - R13
     - Spare groups missed two regions and most of their area.
     - minor
     - Groups in every region that holds cells, about 3 um2 each.
     - spare coverage script
   * - R14
     - Scan chain figures did not add up.
     - minor
     - Sixteen core chains of about 1,040 flops and one ring chain of its real length.
     - scan shift simulation
   * - R15
     - The throughput goal excluded three lanes.
     - minor
     - The goal is 8 bytes per lane and cycle, with 3 or 4 lanes.
     - ``workload``
   * - R16
     - Unset descriptors and stale iterator state were never checked.
     - minor
     - 64 descriptor valid flops, an open-packet check and count checks, each with an error bit in the completion.
     - ``errors``
   * - R17
     - Ring words sent right after a ring reset were lost.
     - minor
     - The ring master sends nothing for three ring cycles after the reset.
     - ``resets``
   * - R18
     - A flush during traffic could lose an update or never end.
     - minor
     - One pass after the line table empties, and the flush completion after the B responses.
     - ``flush``
   * - R19
     - The A1 threshold change could land on the tight ready path.
     - minor
     - A0 keeps a registered count and a limit flop next to the trackers, so A1 changes one gate ahead of that flop.
     - A1 ECO run
   * - R20
     - A cold stream keeps one fill outstanding at a time.
     - minor
     - No change, since no target covers misses. The interface document states the rate.
     - ``misses`` (cold-stream figure)
   * - R21
     - Strided hits miss the letter of 32 bytes per cycle.
     - minor
     - The interface document states the full-rate conditions.
     - ``workload``, ``flush`` (strided figure)
   * - S1
     - The group behind a miss used tags read before the allocation write and hit a way that now holds another line.
     - serious
     - A group waiting in match reads the tags again in every cycle it waits, and enters lookup only with a read from the cycle before. The group that allocates always keeps a word waiting for its fill, so the group behind it never moves in the allocating cycle.
     - ``misses``, cache unit bench (the set holding X and Y, with A and then B missing), pipeline model
   * - S2
     - A flush completion could leave while an earlier eviction's write was still on its way.
     - serious
     - The flush completion waits for every write-back outstanding at the end of the pass, evictions included, and reports their errors.
     - ``flush``, message model
   * - S3
     - Two write-backs of one line could be in flight and land in the wrong order.
     - serious
     - A write-back waits until any earlier write-back of the same line has had its B response.
     - ``flush``, miss unit bench (two write-backs of one line), protocol checker, message model
   * - S4
     - The reset drain could wait forever for W data of an accepted AW, and changed the strobes of a presented beat.
     - serious
     - Every accepted AW gets its W beats, a presented beat keeps its payload, and a cold reset clears the trackers.
     - ``resets``, miss unit bench (warm reset in seven phases of a burst, cold reset), message model
   * - S5
     - Registered bank inputs moved the write to cycle 13, past the bound for a held half.
     - serious
     - The lane-to-bank crossbar sits in the last execute stage, so the bank input registers hold the write in cycle 12 and a held half in cycle 13.
     - cache unit bench (every bank write checked in its cycle)
   * - S6
     - An asynchronously asserted reset reached synchronous-reset flops through their D inputs in one cycle and not in another.
     - serious
     - Each reset is synchronised, assertion and release alike, into every domain that uses it.
     - ``resets``, register unit bench (each reset in every phase of the handshake), crossing check
   * - T1
     - After routing, each bit of a lane's forward select drove all 64 bits of the operand mux from one register across the spread lane, and the paths into the FP adders' first stage missed setup by up to 44.9 ps at SS (run 016). Every cell on them was already SLVT.
     - serious
     - Each 16-bit slice of the mux has its own copy of the select register, kept apart in synthesis. The FP adders' round-up bit, which drives the whole increment in the last stage and missed by 18.2 ps into the write crossbar, is split the same way.
     - sign-off timing of run 017, lane unit bench, ``dependents``, mutants
   * - T2
     - Revision A1 loads the ready limit from write-back count bits 3, 2 and 1, but A0 reads only bit 3, so synthesis removed bits 2 to 0 and the ECO would have needed about 20 spare gates instead of one AO21. The STATUS decode that A1's read leg needs could likewise vanish into the read mux.
     - serious
     - A0 keeps every bit of the write-back count and the STATUS select as nets of their own.
     - A1 ECO run, spare gates per change
   * - T3
     - A fill that failed on its first beat freed its entry and its way at once. Its second beat, still flagged as an error, then matched the next line allocated into that way by set and way, failed that line and let a third line take the first one's data.
     - serious
     - A failed fill keeps its entry and its way until its second beat, so no newer line of the set can take one of its beats.
     - ``errors`` (fill errors in one set), cache unit bench (a fill that fails on both beats)
   * - T4
     - A stray R or B on the ID of a request that the fabric had not yet accepted was taken as its response, because a tracker counted as issued from the cycle its request entered the channel register.
     - serious
     - A response counts only if its ID's AR or AW handshake took place at an earlier edge.
     - ``protocol`` (stray responses), miss unit bench (strays on a waiting ID and at the handshake's edge)
   * - T5
     - A port reset that overlapped a ring reset for a few cycles cleared the AXI4 master without its drain, on a fabric that was not reset.
     - serious
     - Only an overlap of 28 core cycles or more is a cold reset. The master is cleared once both synchronised resets have been low for 23 cycles, and an overlap of 20 cycles or fewer drains.
     - ``resets`` (short overlaps with a W beat held and a fill outstanding)
   * - T6
     - A contiguous 4-byte stream whose packet boundaries split an 8-byte word lost about four cycles a packet (20.5 bytes per cycle with three lanes), because the two halves went down as dependent updates of one word.
     - minor
     - The word queue joins the halves across the boundary, and the completion unit gives each half to its own packet.
     - ``types`` (split words, 8 bytes per lane and cycle)
   * - U1
     - A ring reset of its minimum length is 28 core cycles, so one that lies inside a port reset is a cold reset and clears the master, and with the fabric left running an old fill's R beats can then fill a new line.
     - serious
     - The integration notes require the fabric to be reset with every overlap over 20 cycles and name this case. Telling a cold reset from the overlap alone is kept, because the block has no fabric reset input.
     - integration notes, ``resets``
   * - U2
     - With a count of 24 the AXI4 VALIDs fell in cycle 28 or 29 of a cold reset, one cycle after the specification's cycle 28, and a fabric released in cycle 28 could take a drained request.
     - minor
     - The master is cleared at a count of 23, so the VALIDs are low from cycle 27 or 28, which the specification gives, with the fabric's reset covering both cycles.
     - ``resets`` (cold reset at the minimum overlap)
   * - U3
     - A B that comes after its AW handshake but before the burst's last W beat is counted.
     - minor
     - No change. AXI4 forbids a B before the last W handshake, and the engine judges a response only by its ID and the address handshake, as the specification now states.
     - none
   * - U4
     - The specification did not say which elements of a line whose fill failed are dropped.
     - minor
     - It names them: those of the line that wait in lookup when the fill's second beat arrives, at most one group. Every later element of the line fills it again.
     - ``errors`` (fill errors), cache unit bench
   * - U5
     - The cold reset's overlap counter of T5 had no reset of its own. From an unknown state a cold reset never made it known in four-state simulation, so ``axi_reset``, nine AXI4 master outputs, ``in_ready`` and ``cpl_valid`` stayed unknown after the reset, which a chip's simulation would show. In silicon it powered up to some value and saturated, so the master was cleared.
     - serious
     - The overlap is a 23-stage history of the both-low term (``overlap_history`` in the reset unit), which a cold reset fills with ones from any state; ``axi_reset`` rises at the same edge as before. The four-state check on the RTL runs with the unit benches, and on run 023's final netlist it passes.
     - ``make reset-x-rtl`` (passes; failed on the counter), ``make reset-x`` on run 023 (passes), ``resets``
