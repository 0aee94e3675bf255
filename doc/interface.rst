Interface of acc_engine
=======================

``acc_engine`` applies a stream of typed updates from the wire to host memory. Each payload beat carries up to eight elements of one message, a descriptor turns each element's position in its message into a host address, and the engine applies the descriptor's operation (sum, min, max or replace) between the element and the value held at that address. Updates go through a 32 KiB two-way write-back cache that fills and evicts over an AXI4 master. Every packet ends with a completion record, and a flush writes every dirty line back to host memory.

The block has two clocks. ``core_clk`` (875 MHz) runs the datapath, the cache and the AXI4 master. ``ring_clk`` (125 MHz, asynchronous to the core) runs the register ring, through which software writes descriptors and checkpoints and reads status.

Ports
-----

Every output comes straight from a flip-flop. Every input other than a ready is registered in its first flip-flop before any logic, except ``m_axi_rvalid``, ``m_axi_bvalid`` and ``ring_in_valid``, which enable the clock of the registers that capture their transfers. A ready input acts directly on the output register that it accepts. A transfer on a valid/ready port takes place at a rising edge of ``core_clk`` where both are high. A source holds valid and its payload until the transfer. ``in_ready`` and ``cpl_valid`` are never high while the logic behind them is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - core clock, 875 MHz
   * - ``ring_clk``
     - in
     - 
     - register ring clock, 125 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - async
     - ring reset, active low
   * - ``in_valid``, ``in_ready``
     - in, out
     - core
     - ingress handshake
   * - ``in_data[255:0]``
     - in
     - core
     - payload beat, elements packed from bit 0
   * - ``in_hdr[63:0]``
     - in
     - core
     - beat header (table below)
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - core
     - completion handshake
   * - ``cpl_data[63:0]``
     - out
     - core
     - completion record
   * - ``m_axi_*``
     - 
     - core
     - AXI4 master, 48-bit address, 256-bit data, 4-bit ID
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - ring
     - ring words arriving from the previous node
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - ring
     - ring words leaving for the next node
   * - ``scan_en``
     - in
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 
     - scan chains 0 to 15 on ``core_clk``, chain 16 on ``ring_clk``. ``scan_out`` is undefined while ``scan_en`` is 0

The AXI4 signals are ``m_axi_aw{valid,ready,id[3:0],addr[47:0],len[7:0],size[2:0],burst[1:0],cache[3:0],prot[2:0]}``, ``m_axi_w{valid,ready,data[255:0],strb[31:0],last}``, ``m_axi_b{valid,ready,id[3:0],resp[1:0]}``, ``m_axi_ar{valid,ready,id[3:0],addr[47:0],len[7:0],size[2:0],burst[1:0],cache[3:0],prot[2:0]}`` and ``m_axi_r{valid,ready,id[3:0],data[255:0],resp[1:0],last}``.

Elements, messages and packets
------------------------------

A message is an array update described by one of 64 descriptors. Its elements are numbered from 0 and are sent in packets, each of which starts at a checkpoint. A packet is a run of beats from a beat with the first flag to a beat with the last flag; a beat can carry both. Beats of different packets never interleave, but packets of one message may arrive in any order, because each packet's first beat restores the iterator from its own checkpoint.

.. list-table:: Beat header ``in_hdr``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - message
     - descriptor number, 0 to 63
   * - 13:6
     - checkpoint
     - packet slot, 0 to 255, which names the checkpoint and is returned in the completion
   * - 14
     - first
     - first beat of a packet
   * - 15
     - last
     - last beat of a packet
   * - 19:16
     - count
     - valid elements in this beat, 0 to 4 for 8-byte types and 0 to 8 for 4-byte types
   * - 63:20
     - reserved
     - ignored

Element ``k`` of a beat sits at ``in_data[64k+63:64k]`` for 8-byte types and at ``in_data[32k+31:32k]`` for 4-byte types, and element 0 comes first in the message. The message and checkpoint fields of a middle or last beat must equal those of the packet's first beat.

.. list-table:: Descriptor, 256 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 47:0
     - base
     - byte address of the message's element 0
   * - 95:64
     - inner stride
     - signed byte distance between neighbouring elements of a row
   * - 127:96
     - row gap
     - signed bytes added to the inner stride after the last element of a row
   * - 143:128
     - inner count
     - elements per row, 1 to 65535
   * - 159:144
     - outer count
     - rows, 1 to 65535
   * - 161:160
     - type
     - 0 FP64, 1 FP32, 2 INT64, 3 INT32
   * - 163:162
     - operation
     - 0 sum, 1 min, 2 max, 3 replace
   * - other
     - reserved
     - written as 0

The element at inner index ``i`` and outer index ``j`` lies at ``base + j * (inner count * inner stride + row gap) + i * inner stride``, and the engine walks it incrementally: the next element is at the current address plus the inner stride, plus the row gap when the current element ends its row. Addresses wrap at 48 bits. The engine clears the address bits below the element size, so base, stride and gap are expected to be multiples of it. With an inner stride equal to the element size and a row gap of 0 a message is one contiguous array, and a column of a row-major matrix with ``C`` FP64 columns has an inner count of 1, an inner stride of 8 and a row gap of ``8C - 8``.

.. list-table:: Checkpoint, 128 bits
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - inner index
     - inner index of the packet's first element
   * - 31:16
     - outer index
     - outer index of the packet's first element
   * - 111:64
     - element address
     - byte address of the packet's first element
   * - other
     - reserved
     - written as 0

Each element is applied as ``memory = op(memory, element)`` in the message's type. For 4-byte types the two elements of one aligned 8-byte word are independent.

.. list-table:: Operations
   :header-rows: 1
   :widths: 15 85

   * - Operation
     - Result
   * - sum, FP
     - IEEE 754 addition, rounded to nearest with ties to even. Subnormal operands and results are kept. ``x + (-x)`` gives +0 and ``(-0) + (-0)`` gives -0. A NaN operand, or the sum of opposite infinities, gives the canonical quiet NaN (``0x7FF8000000000000`` for FP64, ``0x7FC00000`` for FP32).
   * - min, max, FP
     - the canonical quiet NaN if either operand is a NaN, otherwise the smaller or larger value, with -0 ordered below +0
   * - sum, INT
     - two's complement addition, wrapping
   * - min, max, INT
     - signed comparison
   * - replace
     - the element's bits, unchanged

An FP sum whose operands are both finite and whose result is infinite is an overflow event, and it sets the overflow bit of the packet's completion.

Errors
~~~~~~

The following elements are dropped, and the packet's completion carries the error bit named.

* Descriptor error: the first beat's descriptor is not valid (never written since the core reset, or being rewritten). The whole packet is dropped.
* State error: a middle or last beat arrives while no packet with its checkpoint number is open, because its first beat never came or another packet's first beat came in between. The beat is dropped, and a last beat gives a completion with element count 0. Elements already applied by a packet that lost its state stay applied and are counted in no completion, unless the next packet in arrival order has the same message and checkpoint, whose count then includes them. The carried elements bring their fill error and overflow bits. Their descriptor, state and count error bits are not carried.
* Count error: an element lies past the descriptor's outer count, the checkpoint's inner index is not below the inner count (then every element of the packet is dropped), or a beat's count exceeds the beat's capacity (then the whole beat is dropped, and the next beat continues at the element where the dropped one would have started).
* Fill error: the element's cache line was being filled and the fill returned an error response.

Completions
-----------

Every beat with the last flag produces exactly one completion record, and a flush produces one when it ends. Records leave in order: a packet's record follows the records of all packets whose last beat came earlier. A packet's record leaves only after every one of its applied elements has been written into the cache, so it orders the packet's updates before those of every later packet. It says nothing about host memory, which only a flush completion vouches for. A low ``cpl_ready`` can stall ingress but never loses a record.

.. list-table:: Completion record ``cpl_data``
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - checkpoint
     - the packet's checkpoint number (0 for a flush)
   * - 13:8
     - message
     - the packet's message number (0 for a flush)
   * - 14
     - flush
     - 1 for a flush completion, 0 for a packet
   * - 15
     - reserved
     - 0
   * - 31:16
     - element count
     - elements of the packet applied to the cache, modulo 65536 (0 for a flush)
   * - 32
     - descriptor error
     - 0 for a flush
   * - 33
     - state error
     - 0 for a flush
   * - 34
     - count error
     - 0 for a flush
   * - 35
     - fill error
     - 0 for a flush
   * - 36
     - overflow
     - an FP sum in the packet overflowed (0 for a flush)
   * - 37
     - write-back error
     - flush only: ``STATUS.AXI_WRITE_ERROR`` is set, or a write-back that the flush waited for had an error response
   * - 63:38
     - reserved
     - 0

Cache and AXI4 master
---------------------

The cache holds 512 lines of 64 bytes in 256 sets of two ways. A line's tag is address bits 47 to 14 and its set is bits 13 to 6. A miss allocates the least recently used way of the set among ways that hold no update in flight and reads the line with one burst. A dirty victim is read out of the banks before the fill's beats are written, and the order of its AW and the fill's AR on the bus is free.

.. list-table:: AXI4 requests
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Value
   * - ``araddr``, ``awaddr``
     - line address, 64-byte aligned
   * - ``arlen``, ``awlen``
     - 1 (two beats)
   * - ``arsize``, ``awsize``
     - 5 (32 bytes)
   * - ``arburst``, ``awburst``
     - 1 (INCR)
   * - ``arcache``, ``awcache``
     - 4'b0011 (normal, non-cacheable, bufferable)
   * - ``arprot``, ``awprot``
     - 0
   * - ``arid``
     - fill tracker, 0 to 7, one burst outstanding per ID
   * - ``awid``
     - write-back tracker, 0 to 7, one burst outstanding per ID
   * - ``wstrb``
     - all ones, except during a core reset drain

The first beat of a burst carries bytes 0 to 31 of the line. At most eight fills and eight write-backs are outstanding. Responses of different IDs may return in any order. The engine may hold ``rready`` low while a fill beat waits for its cache banks, and it always accepts B responses. An R or B response counts only if the AR or AW handshake of its ID took place at an earlier edge and the burst has not yet had its last R beat or its B. Any other R or B is accepted and ignored, and it changes no tracker, status bit or completion.

The engine keeps these ordering rules on the bus.

* A fill of a line waits until every write-back of that line has had its B response, because AXI4 orders nothing between the read and write channels.
* A write-back of a line waits until any earlier write-back of the same line has had its B response, so two writes of one line are never in flight together.
* W beats follow the order of their AW requests.
* ``in_ready`` is low while eight write-backs are outstanding (six in revision A1, below).

An error response (SLVERR or DECERR) on either beat of a fill leaves the line invalid, so it is never written back. The line stays allocated until the fill's second beat, and then the elements of that line that wait in the lookup stage (at most one group of ``LANES`` 8-byte words, the earliest elements of that line) are dropped, and the fill error bit is set in their packets' completions. Elements of other lines are applied, and every later element of the same line fills it again. An error response on a write-back sets the sticky ``AXI_WRITE_ERROR`` status bit and records the line address in ``ERROR_ADDRESS``. Every flush completion carries the write-back error bit until software clears ``AXI_WRITE_ERROR``, because the lost data may belong to a line that a later flush no longer finds dirty.

Flush
-----

Writing 1 to ``CONTROL.FLUSH`` starts a flush when ``STATUS.FLUSH_BUSY`` is 0, and a request while it is 1 is ignored. ``FLUSH_BUSY`` stays 1 until the flush completion has been taken at the completion port. The engine stops taking new groups into lookup (words already in lookup, including those waiting for a fill, still issue), waits until every update in flight has been written into the cache, and passes once over all 512 ways, writing back every dirty line. A line that is written back stays valid and becomes clean. Traffic then resumes. The flush completion leaves when every write-back that was under way at the end of the pass, evictions included and whether or not its AW had gone out, has had its B response. A core reset loses dirty lines, so a flush covers only packets completed since the last core reset. A flush covers every packet whose completion left before the ``CONTROL`` write's response. Packets whose completions leave later may or may not be covered.

Register ring
-------------

The ring carries 64-bit words with a valid bit and no ready. A node takes a read or write request whose node field is 0, answers it with a response or error word to ``ring_out`` and passes every other word on, decrementing the node field of requests. Responses and errors pass through unchanged. A word passes through the node two ``ring_clk`` cycles after it arrives.

.. list-table:: Ring word
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 31:0
     - data
     - write data, or read data in a response
   * - 47:32
     - address
     - register byte address
   * - 55:48
     - tag
     - returned unchanged in the answer
   * - 61:56
     - node
     - hops to the target node
   * - 63:62
     - code
     - 0 read, 1 write, 2 response, 3 error

The ring master keeps one request outstanding at a time. A request for this node that arrives while another is being served is answered at once with the error code. When an answer and a passing word are ready in the same cycle, the passing word goes first. An answer carries the request's tag and address and node 0. A response to a write carries the written data, and an error answer carries data 0.

.. list-table:: Registers (32 bits, byte addresses)
   :header-rows: 1
   :widths: 18 24 10 16 32

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0xACC00001
     - block identifier and revision
   * - 0x0004
     - ``CONTROL``
     - WO
     - 
     - bit 0 ``FLUSH``: write 1 to start a flush
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``DRAIN`` (RO), bit 1 ``FLUSH_BUSY`` (RO), bit 2 ``AXI_WRITE_ERROR`` (W1C), bit 3 reserved (reads 0) in A0 and ``FP_OVERFLOW`` (W1C) in A1, bit 4 ``AXI_READ_ERROR`` (W1C)
   * - 0x000C
     - ``ERROR_ADDRESS_LOW``
     - RO
     - 0
     - bits 31:0 of the line address of the latest write-back error
   * - 0x0010
     - ``ERROR_ADDRESS_HIGH``
     - RO
     - 0
     - bits 47:32 of that address
   * - 0x0014
     - ``DESCRIPTOR_VALID_LOW``
     - RO
     - 0
     - valid bits of descriptors 0 to 31
   * - 0x0018
     - ``DESCRIPTOR_VALID_HIGH``
     - RO
     - 0
     - valid bits of descriptors 32 to 63
   * - 0x1000 + 32m + 4w
     - ``DESCRIPTOR[m]`` word ``w``
     - RW
     - not reset
     - descriptor bits 32w+31 to 32w, for w = 0 to 7
   * - 0x2000 + 16c + 4w
     - ``CHECKPOINT[c]`` word ``w``
     - RW
     - not reset
     - checkpoint bits 32w+31 to 32w, for w = 0 to 3

A descriptor is written as eight word writes to one message, word 0 first and word 7 last. Writing word 0 clears the message's valid bit and writing word 7 stores the whole descriptor and sets it. A checkpoint is written as four word writes, and word 3 stores it. Reads of descriptor and checkpoint words return the stored values. A write to a read-only register is answered normally and changes nothing, a read of ``CONTROL`` returns 0, and an address outside this map, or one that is not a multiple of 4, is answered with the error code. When an error event and a write-one-to-clear of its bit fall in the same cycle, the bit stays set. ``AXI_READ_ERROR`` is set by any fill error response.

A packet uses its descriptor and checkpoint as they stood when its first beat was decoded. The order between a ring write and a beat in flight is free, so software must not rewrite a descriptor or checkpoint while beats that use it may arrive.

Throughput and latency
----------------------

With four lanes the engine takes one beat, 32 bytes of elements, per ``core_clk`` cycle when all of these hold: the updates hit in the cache, no update depends on one issued fewer than four cycles earlier, at most one new cache line is needed per cycle, at most one row boundary falls in a beat, and no bank conflict occurs. A contiguous message of any type and alignment meets the last three. With three lanes the rate is 24 bytes per cycle.

Other patterns run slower.

* 4-byte elements that are not neighbours in memory take one lane each, so a strided FP32 message runs at half rate.
* A stride of 32 bytes or more needs a new line for every one or two elements and is bound by the one tag lookup per cycle.
* An element that depends on an update issued fewer than four cycles earlier waits, so repeated updates to one element run at one every four cycles.
* Rows with a gap between them can place two words of one group on one bank, and such a group takes two cycles. Only contiguous messages are sure to meet the bank condition.
* A miss stops issue until its fill returns, so a cold contiguous stream moves one line per fill round trip (0.2 bytes per cycle at a 300-cycle round trip).

Counting from cycle 0, in which a beat sits in the ingress register, a hit is written into its cache bank in cycle 12, or in cycle 13 when one half of its 8-byte word waited for the next beat. The next beat can be the first beat of the next packet, when that packet continues the walk where the last one stopped with the same type and operation (the two halves then count in their own packets' completions).

Resets
------

Each reset input is synchronised, assertion and release alike, into every clock domain that uses it by two flip-flops. The clocks must run during a reset.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n`` alone
     - 8 ``core_clk`` cycles
     - Clears the pipeline, invalidates the cache, clears the descriptor valid bits and the status registers, and drops packets in flight without completions. Counting the cycle in which ``core_rst_n`` falls as cycle 0, ``in_ready`` is 0 from cycle 4 on, and ``cpl_valid`` is 0 and no new AR or AW is presented from cycle 5 on. ``AXI_WRITE_ERROR``, ``AXI_READ_ERROR`` and ``ERROR_ADDRESS`` are cleared within five ``core_clk`` cycles of ``core_rst_n`` falling and held at 0 through the reset and the drain. The AXI4 master drains first (below), and ``STATUS.DRAIN`` is 1 from the time the reset acts until the reset has ended and the drain is done. ``in_ready`` rises at the earliest two cycles after the drain and the reset have both ended. A ring request that reaches the core during the reset or the drain is answered with the error code, except a read of ``STATUS``.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - Clears the ring node and the core's end of the register handshake. A register access in progress is abandoned, and its write may or may not have taken effect. An answer that was ready less than two ``ring_clk`` cycles before the reset may still leave. The node sees the reset through two flip-flops, so ``ring_out_valid`` can still be high in the first three ``ring_clk`` cycles of a reset, with such an answer or, at power-up, any word. The core keeps running. The ring master sends nothing while ``ring_rst_n`` is low and for three ``ring_clk`` cycles after it rises.
   * - both together
     - 28 ``core_clk`` and 4 ``ring_clk`` cycles, overlapping
     - A cold reset, which the chip applies to the host fabric as well. Each reset acts as it does alone, except that the AXI4 master and its trackers are cleared without a drain. Counting the ``core_clk`` cycle in which the later of the two falls as cycle 0, the master is cleared in cycle 27 or 28 (``m_axi_arvalid``, ``m_axi_awvalid`` and ``m_axi_wvalid`` are 0 from then on), as long as both are still low. Until then the core reset drains it as it does alone, so a VALID can still be high in the first 28 cycles of a cold reset.

During a drain the AXI4 master issues no new request. Every VALID that is high keeps its payload until it is accepted. Every AW already accepted gets its W beats: a beat already presented keeps its data and strobes, and the beats not yet presented are sent with ``wstrb`` 0. R and B responses are accepted and dropped until nothing is outstanding. Only then is the rest of the core released.

Two resets that are low together for 20 ``core_clk`` cycles or fewer are not a cold reset. Each acts as it does alone, so the AXI4 master drains, and the chip does not reset the host fabric. An overlap of 21 to 27 ``core_clk`` cycles is not allowed, because the synchronisers leave open whether the master drains or is cleared.

Revision A1
-----------

Revision A1 is a metal-only respin of A0 with two changes: ingress stops at six outstanding write-backs instead of eight, and ``STATUS`` gains a sticky FP overflow flag. Everything else behaves exactly as in A0, and ``ID`` reads 0xACC00001 in both revisions.

Write-back limit
~~~~~~~~~~~~~~~~

A handshake in cycle ``c`` is one at the rising edge that ends cycle ``c``. The engine counts a write-back from the cycle after its tracker is reserved, which is at least three cycles before its AW handshake, up to the cycle after its B handshake. The count is registered, and ``in_ready`` follows it two cycles later. If the count is ``n`` in cycle ``c``, ``in_ready`` is 0 in cycle ``c + 2`` when ``n`` is 6 or more in A1 (8 in A0), and otherwise it is set by the room in the ingress skid buffer and by the resets alone. The A0 limit has the same timing.

Seen at the ports, this gives two rules. Take the write bursts (``awid`` 0 to 7) whose AW handshake took place in cycle ``c`` or earlier and whose B handshake did not take place before cycle ``c``. Whenever six or more such bursts exist in A1 (eight in A0), ``in_ready`` is 0 in cycle ``c``. In particular it is already 0 in the cycle of the sixth burst's AW handshake. When a B handshake in cycle ``b`` takes the count below six, ``in_ready`` stays 0 up to cycle ``b + 3`` and can be 1 again in cycle ``b + 4`` at the earliest, so the first beat after it is accepted at the end of cycle ``b + 4`` or later.

.. list-table:: Write-back limit, one burst reaching the limit and leaving it
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - ``r``
     - sixth tracker reserved (A1)
   * - ``r + 1``
     - count is 6
   * - ``r + 3``
     - ``in_ready`` is 0
   * - ``r + 3`` or later
     - AW handshake of that burst
   * - ``b``
     - B handshake of one of the six
   * - ``b + 2``
     - count is 5
   * - ``b + 4``
     - ``in_ready`` can be 1 again

FP overflow flag
~~~~~~~~~~~~~~~~

``STATUS.FP_OVERFLOW`` (bit 3) is set by every overflow event, the same event that sets the overflow bit of a packet's completion. An overflow event is an FP sum (operation sum on FP64 or FP32) of two finite operands, the memory value and the element, whose rounded result is an infinity of either sign. For FP32 each element of an 8-byte word is checked on its own, so either half can set the flag. Min, max, replace and every INT operation never set it, and neither does an element dropped with an error. A NaN operand or an infinite operand never sets it, even when the result is infinite (``+inf + 1.0`` gives ``+inf`` and no event), and neither does the sum of opposite infinities. For example ``0x7FEFFFFFFFFFFFFF + 0x7FEFFFFFFFFFFFFF`` in FP64 sets the flag, ``0x7FEFFFFFFFFFFFFF`` plus 2^970 sets it too (the tie rounds to even, which is up), and ``0x7FEFFFFFFFFFFFFF`` plus 2^969 rounds to the largest finite value and does not.

The flag is set at the end of the cycle in which the overflowing element's result is written into its cache bank. It is therefore set before the packet's completion record can leave, and a ``STATUS`` read sent after that record was taken returns bit 3 as 1, unless a clear came in between.

Writing ``STATUS`` with bit 3 at 1 clears the flag, and a write with bit 3 at 0 leaves it as it is. The clear acts in one core cycle before the write's response leaves the node. When an overflow event and the clear fall in the same cycle, the flag stays set. The order between a clear and the overflow of an element in flight is free, so a packet whose completion record is taken after the write request was sent may or may not leave the flag set. An overflow in a packet whose completion record was taken before the write request was sent is always cleared by the write.

.. list-table:: Resets and the flag
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect on ``FP_OVERFLOW``
   * - ``core_rst_n`` alone
     - cleared within five ``core_clk`` cycles of ``core_rst_n`` falling and held at 0 through the reset and the drain. A ``STATUS`` read sent after ``core_rst_n`` has been low for 8 ``core_clk`` cycles returns bit 3 as 0 unless an element applied after the reset and drain has overflowed. Elements dropped by the reset never leave it set.
   * - ``ring_rst_n`` alone
     - none. A ``STATUS`` write abandoned by the reset may or may not have cleared it.
   * - both together
     - as ``core_rst_n`` alone

.. list-table:: ``STATUS`` by revision
   :header-rows: 1
   :widths: 10 24 14 26 26

   * - Bit
     - Name
     - Access
     - A0
     - A1
   * - 0
     - ``DRAIN``
     - RO
     - as A1
     - AXI4 master draining after a core reset
   * - 1
     - ``FLUSH_BUSY``
     - RO
     - as A1
     - flush under way
   * - 2
     - ``AXI_WRITE_ERROR``
     - W1C
     - as A1
     - sticky write-back error
   * - 3
     - ``FP_OVERFLOW``
     - W1C
     - reserved, reads 0, writes ignored
     - sticky FP overflow
   * - 4
     - ``AXI_READ_ERROR``
     - W1C
     - as A1
     - sticky fill error
   * - 31:5
     - reserved
     - 
     - reads 0
     - reads 0
