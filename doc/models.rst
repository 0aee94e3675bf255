Protocol models
===============

The cache protocol of ``acc_engine`` is checked in two Murphi models before ``acc_line_table``, ``acc_tag`` and ``acc_miss`` are written. ``model/acc_lines.m`` follows cache lines through their life against the AXI4 messages. ``model/acc_pipeline.m`` steps the match-to-write pipeline one core clock cycle at a time, with the tag RAM, the line table, the bank reservation tables and the result registers. Both are checked with rumur, and ``make model`` runs them.

Each model is as small as it can be while requests still collide. In both, a message or a state that the design does not expect is an error, so a clean run also shows that no such message can arrive. Every value in the models is the number of the update that wrote it (0 before any update), so any copy of a word or line can be compared with what a sequential machine would hold.

Line life cycle model
---------------------

The model holds one set with two ways and three lines that map to it. Two packets of two updates arrive, and each update picks any of the three lines when it arrives. Lookup takes one word at a time in arrival order. A miss allocates either unreferenced way, which covers LRU and every other choice, hands a dirty victim to a write-back and fills the line. An issued word lands some time later, in issue order, and a packet completes when all its words have landed or been dropped.

The fabric takes an AR or AW as soon as it is sent. It returns R beats and B responses in any order between IDs, each with OKAY or an error response. Host memory is read when the first R beat of a fill is returned and written when the B response is returned. A flush request, a ring write that clears ``AXI_WRITE_ERROR``, a warm reset (core reset alone) and a cold reset can come in any state.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Model
     - Design
   * - Sets and ways
     - 1 and 2
     - 256 and 2
   * - Lines
     - 3
     - 2\ :sup:`42`
   * - Packets and updates
     - 2 packets of 2
     - unbounded
   * - Fill trackers
     - 2
     - 8
   * - Write-back trackers, and ``in_ready`` low at
     - 2
     - 8
   * - Beats of a fill or a write-back
     - 2
     - 2

.. list-table:: Checks
   :header-rows: 1
   :widths: 60 40

   * - Property
     - Kind
   * - No two ways hold one line.
     - invariant
   * - A valid way holds the newest value of its line, and each update is applied to that value.
     - invariant and assertion
   * - A fill returns the newest value of its line, unless a write-back of the line failed.
     - assertion
   * - A write-back carries only values of its own line, so a line is never written back while invalid or after a fill error.
     - invariant
   * - Two write-backs of one line are never on the bus together, and a write-back never lands after a newer one.
     - invariant and assertion
   * - A flush completion without an error finds in host memory the last applied update of every packet that completed before the request.
     - assertion
   * - An R or B with an ID that has nothing outstanding, a fill beat for a way whose dirty victim has not been read, and a core released with transactions outstanding are errors.
     - error
   * - At most one fill is outstanding.
     - invariant
   * - From every state, a state with all traffic done, no busy tracker, no flush and no drain can be reached.
     - liveness

Rumur's liveness asks that such a state is reachable, not that every path reaches it. A reset would always be such a path, so a ghost rule can end the resets of a run, and the property must then hold without one.

The model leaves out the following.

* One value per line stands for its eight words, so byte strobes are not modelled. A write-back cut short by a warm reset, whose remaining W beats carry ``wstrb`` 0, is taken as complete, which changes nothing because the reset makes host memory the reference again.
* A request is accepted when it is sent, so the rule that a VALID keeps its payload until accepted is left to the bench's AXI4 checker.
* Each write-back tracker has its own data. How many victim buffers the design has, and what waits for them, is not modelled.
* The ring's timing, ``ERROR_ADDRESS`` and the completion records themselves are not modelled. A packet completes as soon as its last word lands.
* A flush request is taken only when no flush is in progress, which matches the interface document, where such a request is ignored.
* The A1 threshold of six write-backs is not modelled.

Bank map
--------

``model/bank_map.py`` enumerates every start word of a 4 KiB region for three and four lanes and checks that a contiguous stream never reads a bank in the cycle that the group issued six cycles earlier writes it, or five cycles earlier after one lost cycle. It also checks that the words of a group and the eight words of a line use different banks. ``make model`` runs it first. With three lanes and a step of 1 it fails (1,440 collisions after a lost cycle), which is the loss of run 003.

Pipeline model
--------------

The pipeline model runs two lanes, four banks, two sets of two ways and two line-table entries. Lines A, B and C lie in set 0 and line D in set 1. Each line has two words here, word 0 in bank 0 (set 0) or bank 2 (set 1) and word 1 in bank 1 or bank 3, which is the design's bank map cut down to two sets. The map's step over address bits 10 to 7 plays no part at this size, so the model holds for both lane counts' steps. A victim read-out therefore takes two banks and a fill beat one. The word queue offers a group of one or two words whenever match can take one. A stream of four updates draws its words from A.0, A.1, B.0, C.0 and D.0, so that words of different lines share banks, one word can be updated several times, and both sets are used.

One rule firing is one core clock cycle. The rule evaluates every stage from the registers of the previous cycle, as the RTL would.

.. list-table:: Stages
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - What the model does
   * - 4
     - Match reads the tag RAM for the set of the group's last word when the port is free, and compares each word's line with the line table (after this cycle's allocation in lookup) and with the earlier words of its group. The results are registered.
   * - 5
     - Lookup issues in lane order. A word waits for its fill, for a dependency of fewer than four cycles, for a taken read or write slot, for a free entry, or for an unreferenced way. A miss allocates the LRU unreferenced way, and the tag write follows in the next cycle.
   * - 6
     - The bank is read, unless the word forwards.
   * - 8
     - A word four cycles behind its predecessor takes the predecessor lane's R12, a word five behind its R13.
   * - 11, 12
     - R12 is loaded at the end of cycle 11 and R13 a cycle later. The bank is written at the end of cycle 12.

The fill engine asks for a next-cycle slot for the victim read-out and then for each fill beat, ahead of new words but after writes already reserved. Fill data is read from host memory when the R beat arrives, which can be at any time after the victim read-out, and a victim goes to host memory when it is read out.

.. list-table:: Checks
   :header-rows: 1
   :widths: 60 40

   * - Property
     - Kind
   * - Every update reaches cycle 8 with its predecessor's result as operand (the last earlier update of the same word in arrival order), so each update is applied exactly once and in order.
     - assertion
   * - R12 or R13 holds the predecessor's result when a word forwards from it.
     - assertion
   * - No bank port is used twice in a cycle.
     - assertion
   * - No word hits a way that holds another line, no write lands in one, and no victim is written back under a stale tag.
     - assertion
   * - No line-table entry that a word relies on has been freed or reused.
     - assertion
   * - When the stream has drained, the cache or host memory holds the last update of every word.
     - invariant
   * - The stream can always drain.
     - liveness

Both models also carry cover statements for the situations that the checks are about (a fill waiting for a B response, a drain owing a W beat, a forward from R12 and from R13, a fill beat waiting for a bank slot, and others). A cover that is never reached fails the run, so that a model cut too small cannot pass quietly.

The model leaves out the following.

* Flushes, error responses and resets. The line life cycle model covers them.
* The AXI4 timing of fills and write-backs. One fill is outstanding at a time, as in the design, and a write-back reaches host memory at once.
* The lanes' arithmetic. A result is the number of its update, which checks order and forwarding, not the FP adder.
* 4-byte pairs and the word queue's packing. Groups hold one or two words.
* Streams longer than four updates, and the sizing of the line table. The rule in case P2 needs at least ``2 x LANES`` entries, which the design meets with 16 but the model's four updates cannot exercise.

Results
-------

Both runs use four threads.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - State size
   * - ``acc_lines``
     - 1,155,464
     - 5,494,134
     - 52 s
     - 184 bits
   * - ``acc_pipeline``
     - 1,629,173
     - 2,645,478
     - 122 s
     - 671 bits

Most of the time goes into the liveness check, which rumur runs after the search. A line life cycle model of three packets (six updates) had not finished its search after 20 minutes, so both models stop at four updates.

Findings
--------

The cases below failed when the models were run with the rules as first planned. Each gives the rule we adopted and the case in words, so that it can be replayed on the bench. The models in the repository carry the adopted rules.

L1. No fill beat before the victim read-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the AR of a fill goes out only after its dirty victim has been read out of the banks. Holding the fill beats instead, as the plan does with its victim buffer, is equally safe. The read-out costs at most seven cycles, because no word issues behind the miss and every write already reserved has landed by then.

Case: way 0 holds A, dirty, and way 1 holds a line with a word in flight. A word for B misses and takes way 0. The AR for B goes out in the same cycle, and the fabric returns B's first R beat before A's words have been read, so the beat would overwrite them.

L2. Words waiting on a fill issue during a flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: while a flush waits for the line table to empty, lookup still issues a word that already waits on a fill. It holds only words that have not been looked up yet.

Case: a word for A misses and waits for A's fill. A flush is requested and lookup stops issuing. The fill completes, but A leaves the line table only after the waiting word has issued and its write has landed, so the flush never starts its pass and nothing moves again.

L3. A write-back error marks every flush completion until it is cleared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the write-back error bit of a flush completion is ``STATUS.AXI_WRITE_ERROR`` as it stands when the completion leaves. The bit stays set until a ring write clears it, so every flush until then reports the error. This changes the interface document, where only the next flush completion carries it.

Case: two updates of one packet to A complete, so A is dirty. A flush writes A back, the B response is an error, and the flush completion carries it. Software asks for a second flush. A is clean now, so the pass writes nothing and the second completion carries no error, although host memory never received the updates. The same happens when an eviction's write-back fails after a flush pass has ended but before its completion, since that completion takes the error and the next one, which should vouch for the evicted data, does not.

L4. The flush waits for write-backs whose AW has not gone out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: the flush completion waits for every write-back tracker that is busy at the end of the pass, whether or not its AW has been sent.

Case: A is dirty when a flush starts. The pass hands A to a write-back tracker and ends before the AW goes out. A flush that waits only for write-backs on the bus completes at once, before A reaches host memory.

P1. A line-table entry stays while a word waits on it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: an entry leaves at the end of a cycle in which its last write lands, no fill is pending, and no unissued word in lookup refers to it.

Case: A is cached in set 0. The group [A.0, C.0] enters lookup, and A.0 and C.0 share bank 0. A.0 issues in cycle t. C.0 misses, and its last fill beat is written in cycle t+5. In cycle t+6, C.0 could issue, but its read slot is A.0's write slot (cycle t+7), so it waits. C's entry now has no fill pending and no write in flight, so under the first rule it leaves at the end of cycle t+6 and C.0 has no entry in cycle t+7.

P2. A line-table entry stays while a word in match refers to it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: an entry also stays while a word in match has registered it as the entry of its line. With ``LANES`` words in match and ``LANES - 1`` unissued words behind the head of lookup holding entries, the head word finds a free entry if there are at least ``2 x LANES``. For example, with two lanes and two entries, lookup could hold [B.0, C.0] with C in entry 0 and match [A.0] with A in entry 1, and B.0 would wait for good.

Case: A.0 issues in cycle t. The next group [D.0] misses and waits for its fill, and behind it [A.0] waits in match, which registers that A is in entry 0. D.0 issues in cycle t+7. A.0's write lands at the end of that cycle, entry 0 leaves, and at the same edge [A.0] moves into lookup with entry 0 as its match.

P3. Lookup's own allocation updates its tag copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: an allocation in lookup writes the new tag into the tag copy held by lookup in the same cycle.

Case: way 0 holds A and way 1 holds C, and neither is referenced. The group [B.0, A.1] reads both tags. B.0 misses and takes way 0, evicting A. After B's fill, A.1 compares with the group's copy, which still shows A in way 0, and hits way 0, which holds B.

P4. Every allocation updates match's tag copy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: an allocation also writes the new tag into the tag copy held by match, when match has read the same set. This replaces the bypass of the last allocation into the group that was in match during the allocating cycle, which covers only one allocation.

Case: way 0 holds A, dirty, and way 1 is invalid but its tag RAM entry still holds A's tag from before a core reset. The group [C.1, B.0] is in lookup, and [A.0] sits in match, having read the tags in the cycle in which C.1 allocated way 1. C's fill completes and C.1 issues. B.0 then misses and takes way 0, evicting A. When [A.0] enters lookup, the bypass puts B into way 0, but way 1 still shows A's old tag, so A.0 hits way 1, which holds C.

P5. A group's words see each other's bank reservations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule: each word of a group checks the slots that earlier words of the group reserve in the same cycle. Two updates of one word in one group share a bank, so this also keeps them apart, and the dependency check needs only the line-table ages.

Case: D is cached. The group [D.0, D.0] reaches lookup. If both words check the reservation table as it stood at the start of the cycle, both issue, both read bank 2 in the next cycle, and the second update is applied to the old value.

Decisions
---------

The models also had to settle the following, which the RTL and the bench should follow.

* A write-back tracker records the newest earlier write-back tracker of its line and sends its AW only after that one's B response. A fill waits until no write-back tracker holds its line.
* With in-order lookup only one fill is ever outstanding, so fill trackers 1 to 7 are used only if lookup is later allowed to allocate behind a waiting word.
* A fill error drops only the words that wait at lookup. A later word for the same line looks it up again and fills it again.
* A core reset invalidates the cache and loses its dirty lines, so a flush completion vouches only for packets that completed after the last core reset.
* After a write-back error, a later fill of that line returns the old host copy and later updates build on it. Only ``AXI_WRITE_ERROR`` reports this.
* The tag read for a group serves the set of its last word, which in a contiguous stream is the only line that can be new. A word whose line is not in the line table and lies in the other set waits in lookup while the tag RAM reads its set, in the next cycle that the port is not writing. This also covers a group whose first line has left the line table while the group waited for a bubble in the stream to pass.
* A word's line-table age is 1 in the cycle after it issues and reaches 7 in its write cycle. Freeing the entry one cycle earlier lets the way be reallocated before the last write lands, and the model then shows that write landing in a way that holds another line.
* The write-slot check in lookup never fires. A write slot seven cycles ahead can only be taken by an earlier word of the same group, which also took the read slot, so checking the read slot is enough. The write must still be recorded in the table.
* A fill beat or victim read-out takes a next-cycle slot only where no write is reserved, and otherwise waits in the beat buffer.

Running the models
------------------

``make model`` translates each model with rumur (from Debian's ``rumur`` package), compiles the verifier with ``cc -O2 -mcx16`` and runs it with four threads under a 300 s limit, in ``build/model``. A clean run leaves ``build/model/NAME.log``. An error, an unreached cover or a run past the limit fails the target and leaves the output in ``build/model/NAME.fail``. The target is not part of CI.
