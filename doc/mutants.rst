Mutants that the bench does not catch
=====================================

Sign-off runs the bench on mutants of the RTL, each one bit of an operator, condition, constant or register inverted or stuck. The seven mutants below survive every run. For each of them we worked out which behaviour at the ports could change, and none can, so they have no test of their own. A test that caught one would have to check something that the interface specification does not define.

Two of them sit in line table entries that are never used. Entries are taken lowest first, and an entry stays valid for seven cycles after its last issue unless it is filling or named by a word in lookup. Lookup issues one group at a time, and each group brings at most one new line, so no more than about nine entries are valid at once (seven at most in every bench run). Entries 10 to 15 are never taken.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Why no port shows it
   * - ``acc_line_table``: bit 1 of the age that one lane reads from entry 14 (``entry_age[entry][word]`` in ``age_next``) stuck at 0
     - Entry 14 is never taken.
   * - ``acc_line_table``: ``issued[10][4]`` stuck at 0 as the condition that loads ``lanes[4]`` of entry 10
     - Entry 10 is never taken.
   * - ``acc_axi_master``: ``!read_hold_next`` stuck at 0 in ``read_ready_next`` while ``m_axi_rready`` is low
     - ``m_axi_rready`` then rises only once the fill beat register will be empty, so it stays low longer only while a fill beat sits in that register. The specification lets the engine hold ``rready`` low while a fill beat waits for its cache banks, and the design itself holds it low in the cycle after a beat enters the register. No beat is lost or reordered, and the misses, protocol and random runs end in the same cycle with the mutant as without it.
   * - ``acc_line_table``: bit 3 of the inverted word mask stuck at 1 in the AND that keeps the earlier value of ``issued_lane`` in the issue loop
     - The kept value is other than 0 only when two lanes of one group write the same entry and 8-byte word in one cycle. Words of one 8-byte word issue in group order, the later one in a later cycle (``lookup_same_word``), so the value is always 0.
   * - ``acc_tag``: ``allocate`` (the enable of ``u_request_gate``) stuck at 1 as the condition of ``set_valid[create_way] <= 1'b1`` in set 110
     - Without ``allocate``, ``create`` comes from a hit, and ``create_way`` is the way that hit, whose valid bit is already set. A fill error that clears the same way in that cycle is written after it and still wins.
   * - ``acc_tag``: ``lookup_set == candidate_set[index]`` inverted for the held flag copy (index 0)
     - The held copy then misses the update of a ``create``. After a ``create`` every waiting word on the tag line has its entry, so lookup makes no other ``create`` and no allocation from the copy until a new group or a re-read loads it again. During the flush pass, the only time that the two sets differ, lookup is empty and nothing is created.
   * - ``acc_word_queue``: ``previous_valid`` stuck at 1 in ``lane_previous``
     - ``previous_valid`` is 0 only from a core reset to the first group that ends on a new line. In that window the mutant may take words on the line held from before the reset as the previous group's line. Such words find no entry and are not on the group's tag line, so lookup re-reads the tag for them, as for any such word. A few cycles are lost after a reset that has emptied the cache, which no stated figure measures.

The dependents and misses runs carry stimulus written for the first and the sixth of these, and it catches the same faults wherever they can act. In the dependents run, rows of twelve FP64 words go over the same words again and again, so that every word is updated exactly four groups after its previous update and the rows must still run at one group a cycle (``rows_repeat``). The age bit lost on the table read of every entry makes each such word wait two more cycles. In the misses run, hits on the second way of one set are each followed by a miss in the next set, whose group enters lookup in the cycle of the hit, and the first tag is then counted again in every set. The set compare inverted on the copy loaded for that group (index 1) makes the miss evict the first tag instead of the least recently used line.
