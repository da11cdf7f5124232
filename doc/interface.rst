Interface
=========

This document gives what is seen at the ports and registers of Peniche-LLR, the block ``peniche_llr`` and its channel partition ``llr_part``. A testbench is written from it. Every figure that verification needs is given here once.

Conventions
-----------

Every stream uses valid/ready. A beat is transferred on a rising edge of ``clk`` where both valid and ready are high. A source holds its valid high and its payload stable until the beat is transferred. Every ready and valid output of the block comes straight from a register, so a ready output can never depend on the valid input of the same cycle.

A codeword has 16,384 cells. Cell ``c`` is bit ``c mod 64`` of word ``c / 64``, so a codeword is 256 words of 64 bits. All multi-bit fields are little-endian: bit 0 is the least significant.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.125 GHz (0.8888 ns)
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the block, rising with every other rising edge of ``clk``
   * - ``aresetn``
     - in
     - AXI reset, active low, asynchronous at the port

Each reset is synchronized in its own clock domain by two flip-flops and used synchronously after that. The core reset then passes two more register stages on its way to the partitions, and the top keeps a copy of the last stage, called ``core_ready`` below, for the AXI slave.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - effect seen at the ports
   * - ``rst_n``
     - 8 cycles of ``clk``
     - partitions, RS engine, core side of the register bridge
     - every ``clk`` ready and valid output is low from the sixth ``clk`` edge after ``rst_n`` falls (two synchronizer stages, two reset pipeline stages and the output register) until the reset has ended and its work is done (below). Stream state, retries, RS contexts and every register of the partitions and the RS engine return to their reset values. An AXI transaction still without its response when ``core_ready`` falls, at the fourth ``clk`` edge after ``rst_n`` falls, is completed with SLVERR.
   * - ``aresetn``
     - 8 cycles of ``aclk``
     - AXI slave, AXI side of the register bridge, ``irq``
     - the AXI ready and valid outputs and ``irq`` are low from the fourth ``aclk`` edge after ``aresetn`` falls. The core side is not reset: a configuration access already started in a partition or the RS engine finishes there, and its response is dropped. Whether a transaction taken but not answered when ``aresetn`` falls is performed is free. A new AXI transaction can be taken at once, and it is served once that access has finished.

The lengths cover the two synchronizer stages and the two reset pipeline stages with margin. Each reset may start at any cycle and may overlap the other in any way.

After ``rst_n`` rises, each partition clears its count SRAM, which takes 64 cycles, and only then raises ``seqN_ready``. ``seqN_ready`` therefore rises first at the 70th ``clk`` edge after ``rst_n`` rises (the 71st when the release meets an edge). ``fbN_ready`` and ``rs_ready`` rise within 8 cycles of the end of ``rst_n``. The AXI slave accepts a transaction only when ``aresetn`` is released and ``core_ready`` is high, so an access in the first cycle after either reset ends is held (its ready stays low) until both domains are out of reset, and is then served normally.

Block ports
-----------

Channel ``N`` is 0 to 3. All wide interfaces are on the south edge, in the order of the tables below; AXI4-Lite, clocks, resets and scan are on the north edge.

.. list-table:: Sequencer read data (one per channel)
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``seqN_valid``
     - 1
     - in
     - beat valid
   * - ``seqN_ready``
     - 1
     - out
     - beat accepted
   * - ``seqN_data``
     - 32
     - in
     - read data: beat ``2w`` holds bits 31:0 of word ``w``, beat ``2w+1`` bits 63:32
   * - ``seqN_die``
     - 3
     - in
     - die on the channel
   * - ``seqN_page_type``
     - 2
     - in
     - page type (lower, middle, upper, top)
   * - ``seqN_read_index``
     - 3
     - in
     - index of the re-read (0 to 6) that the beat belongs to
   * - ``seqN_page_addr``
     - 27
     - in
     - NAND row address; bits 2:0 are the codeword's index in the page
   * - ``seqN_last``
     - 1
     - in
     - last beat of the retry's input phase

.. list-table:: LLRs to the decoder (one per channel)
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``llrN_valid``
     - 1
     - out
     - beat valid
   * - ``llrN_ready``
     - 1
     - in
     - beat accepted
   * - ``llrN_data``
     - 256
     - out
     - 64 LLRs of word ``w``: bits ``4i+3:4i`` are the LLR of cell ``64w+i``
   * - ``llrN_last``
     - 1
     - out
     - last beat (word 255)

.. list-table:: Decoder feedback (one per channel)
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``fbN_valid``
     - 1
     - in
     - beat valid
   * - ``fbN_ready``
     - 1
     - out
     - beat accepted
   * - ``fbN_data``
     - 64
     - in
     - corrected bits of word ``w``, in the order of the LLR beats
   * - ``fbN_ok``
     - 1
     - in
     - decoder success; the same on every beat of a codeword, taken from the first beat
   * - ``fbN_last``
     - 1
     - in
     - last beat of the feedback codeword

.. list-table:: RS stripe input
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rs_valid``
     - 1
     - in
     - beat valid
   * - ``rs_ready``
     - 1
     - out
     - beat accepted
   * - ``rs_data``
     - 64
     - in
     - one word of a die's codeword
   * - ``rs_stripe``
     - 1
     - in
     - stripe context (0 or 1)
   * - ``rs_die``
     - 5
     - in
     - die index in the stripe, {channel, die}
   * - ``rs_first``
     - 1
     - in
     - first beat of a new stripe (word 0 of its first die)
   * - ``rs_last``
     - 1
     - in
     - last beat of the stripe (word 255 of its last die)

.. list-table:: Rebuild data
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``rb_valid``
     - 1
     - out
     - beat valid
   * - ``rb_ready``
     - 1
     - in
     - beat accepted
   * - ``rb_data``
     - 64
     - out
     - one word of a rebuilt codeword
   * - ``rb_index``
     - 1
     - out
     - 0 for the first lost die of the command, 1 for the second
   * - ``rb_last``
     - 1
     - out
     - last beat of the rebuild

.. list-table:: AXI4-Lite slave (``aclk``)
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1, 1
     - in, out
   * - ``s_axi_awaddr``
     - 32
     - in
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1, 1
     - in, out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_wstrb``
     - 4
     - in
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1, 1
     - out, in
   * - ``s_axi_bresp``
     - 2
     - out
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1, 1
     - in, out
   * - ``s_axi_araddr``
     - 32
     - in
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1, 1
     - out, in
   * - ``s_axi_rdata``
     - 32
     - out
   * - ``s_axi_rresp``
     - 2
     - out
   * - ``irq``
     - 1
     - out

.. list-table:: Scan
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``scan_en``
     - 1
     - in
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - 20
     - in
     - chain inputs: bits ``4N+3:4N`` for partition ``N``, bits 19:16 for the top's own logic
   * - ``scan_out``
     - 20
     - out
     - chain outputs, numbered as ``scan_in``

``scan_en`` must be low in functional operation. In shift, the tester drives ``clk`` and ``aclk`` as two clocks of 100 MHz and the external divider is bypassed.

Read retry (partition)
----------------------

A retry runs through four phases: input, merge, feedback and count. A partition takes no new read data until its retry is released.

Input
~~~~~

While ``seqN_ready`` is high, the partition accepts read beats. Each beat is written to plane ``seqN_read_index``. Each read of 16,384 cells is 512 beats, and beats of one read come in word order. Beats of different reads may interleave in any way. The partition keeps a beat count for each plane. The die, page type and page address are taken from the first beat of the retry and the same fields of later beats are ignored.

The beat with ``seqN_last`` ends the input phase. The read count ``N`` is the number of complete planes (512 beats). The input is correct only when planes 0 to ``N-1`` are complete, ``N`` is at least 1, and no other plane received a beat. A plane that received fewer than 512 beats (a short read), a complete plane above a missing one (a gap), a beat for a plane that already has 512 (a repeated read, which is dropped), or a beat with read index 7 (dropped) is an input error. A plane counts as missing for the gap rule whenever it is not complete, so a short plane below a complete one is both a short read and a gap. ``ERROR_CAUSE`` gets every cause that applies.

On an input error the partition sets ``INPUT_ERROR`` in ``STATUS``, records the cause in ``ERROR_CAUSE``, runs no merge, and releases the retry at once: ``seqN_ready`` rises again within 4 cycles. No LLR and no feedback belong to such a retry.

Merge
~~~~~

The merge pass reads the same word of planes 0 to 6 in each cycle. For each cell, its bin is the number of planes below ``N`` in which the cell reads as one, from 0 to ``N``. The LLR table entry for (die, page type, ``N``) is fetched once at the start of the merge. Entry bits ``4b+3:4b`` are the LLR of bin ``b``. The pass gives 256 beats on ``llrN_data``, words 0 to 255, with ``llrN_last`` on word 255.

LLRs are 4-bit sign-magnitude: bit 3 is the sign (1 for a cell that more likely holds a one) and bits 2:0 the magnitude. The block passes the table bits through unchanged.

Cycle 0 is the cycle in which the first read address of the merge stands at the plane SRAMs' pins. The first beat is valid on ``llrN_valid`` no later than cycle 6. With ``llrN_ready`` held high, one beat is given every cycle. ``llrN_ready`` may be low at any time; no beat is lost or repeated.

Feedback
~~~~~~~~

The decoder returns the corrected codeword as 256 beats of 64 bits, with ``fbN_ok`` giving its result and ``fbN_last`` on the last beat. A count pass runs when ``fbN_ok`` is high on the first beat and ``N`` equals ``COUNT_READS`` as it stands in the cycle that beat is taken. The decision is taken once, from the first beat. Otherwise the beats are accepted one per cycle, dropped, and the retry is released at ``fbN_last``, with ``seqN_ready`` high again within 4 cycles. The beat with ``fbN_last`` ends the codeword whatever the number of beats before it; a count pass counts the beats it received. A count pass is counted exactly up to 262,143 beats (2^18 - 1); the counts of a longer pass are not defined.

Feedback beats are always accepted. Beats that arrive while no merged retry is waiting for feedback (during input, during the merge, or after an input error) are dropped and set ``STRAY_FEEDBACK`` in ``STATUS``. A beat taken in the same cycle as the LLR beat with ``llrN_last`` is the first beat of the feedback.

Count
~~~~~

During a count pass, ``fbN_ready`` is low for the ``64 / COUNT_LANES - 1`` cycles after every counted beat that is not the last, the first beat of the pass included, so a pass takes one beat in ``64 / COUNT_LANES`` cycles from its first beat on (one in four at 16 lanes). Beat ``k`` of a pass is counted against word ``k mod 256`` of the planes. The partition reads the planes again for the beat's word and puts each cell into one of 16 categories, (true bit ``t``, bin ``b``), where ``t`` is the corrected bit. It counts the cells of each category over the codeword.

After ``fbN_last`` the count store adds the 16 counts into the context's two count rows (below). When the old value plus the new count of any of the context's 16 counters would reach 2^31 or more, all 16 counters of the context are first halved once (shifted right by one, rounding down), and the new counts are then added. The retry is released when the update is written, and ``seqN_ready`` is high again at most 16 cycles after ``fbN_last``. When a clear of the count rows is still running at ``fbN_last`` (a ``COUNT_READS`` write made before the pass began), the update waits for the clear, and the 16 cycles count from the end of the clear. Register accesses to the count rows are served in the order they reach the partition, so a counter write made before the update is added to.

A write of ``COUNT_READS``, or a clear command for the same context, while a count pass is running cancels that pass's update: the pass runs on to ``fbN_last``, the count rows are not changed by it, and ``UPDATE_CANCELLED`` is set in ``STATUS``. The bit is set only by the access that cancels the update. A later access of either kind in the same pass finds the update already cancelled and leaves the bit as it is, so a bit cleared by software in the meantime stays clear. An access of either kind that arrives after ``fbN_last``, before the update is written, either cancels the update or is served after it; the rows end cleared either way. A cancelled pass keeps its rate of one beat in ``64 / COUNT_LANES`` cycles.

Timing of a seven-read retry with no stalls: 3,584 input cycles, 256 merge cycles plus pipeline, 16,384 / ``COUNT_LANES`` count cycles (1,024 at the 16 lanes of this build) plus the count store update.

Count rows
~~~~~~~~~~

The count SRAM has 64 rows of eight 32-bit counters. Row ``r = {die, page_type, t}`` (6 bits, ``t`` the least significant) holds in counter ``b`` the number of cells of bin ``b`` whose true bit was ``t``. A context is one (die, page type) pair and owns rows ``2k`` and ``2k+1``, where ``k = {die, page_type}``.

Every row is cleared to zero by hardware after a core reset (before ``seqN_ready`` first rises), after every write of ``COUNT_READS`` (64 cycles, during which ``STATUS`` bit 13 reads 1), and for one context by the ``CLEAR`` command. ``STATUS`` bit 13 also reads 1 during the clear after a core reset. A ``COUNT_READS`` write during a clear makes a second 64-cycle clear after it.

Recalibration
~~~~~~~~~~~~~

The ``RECAL`` command reads the two rows of a context and writes the table entry for (die, page type, ``COUNT_READS``). A ``RECAL`` uses the ``COUNT_READS`` and ``RECAL_SHIFT`` that stand when its ``COMMAND`` write is taken, and reads the two rows before any access that reaches the partition after it (a ``COUNT_READS`` write's clear, a ``COUNT`` write, or the update of a count pass that ends later) changes them. A ``COUNT_READS`` write behind a ``RECAL`` that waits for an update can still cancel that update (under Count), and the ``RECAL`` then reads the rows without it. For each bin ``b``, with ``n0`` and ``n1`` the counters of rows ``t = 0`` and ``t = 1``:

1. ``q(n)`` is a log2 estimate of ``n + 1`` in quarter steps: with ``m = n + 1`` taken on 33 bits (a counter written as 0xFFFFFFFF gives ``p = 32``), ``p`` the position of the leading one of ``m`` and ``f`` the two bits of ``m`` just below it (zero where ``p < 2``, and ``m`` shifted left for ``p = 1``, so ``f = {m[0], 0}``), ``q = 4p + f``.
2. ``d = q(n0) - q(n1)``.
3. The magnitude is ``min(7, |d| >> RECAL_SHIFT)``. The sign is 1 when ``d < 0`` and the magnitude is not zero, otherwise 0.

For example, ``n0 = 1000`` and ``n1 = 30`` give ``m0 = 1001`` (``p = 9``, ``f = 3``, ``q = 39``) and ``m1 = 31`` (``p = 4``, ``f = 3``, ``q = 19``), so ``d = 20``; with ``RECAL_SHIFT = 1`` the LLR is +7 (``4'b0111``). The formula applies to every bin; a count pass leaves the bins above ``COUNT_READS`` at zero counts, which give LLR 0.

RS engine (top)
---------------

Field and parity
~~~~~~~~~~~~~~~~

Bytes are elements of GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and the generator g = 0x02. A stripe has up to 32 dies, indexed by ``rs_die``. Two of them, at the indices in ``RS_PQ_DIE``, hold the parity P and Q. For each byte position:

* P = sum of d_i over the data dies,
* Q = sum of g^i d_i over the data dies,

where i is the data die's index and the sums are XOR. Byte ``j`` of a word is bits ``8j+7:8j``. ``RS_PQ_DIE`` may be changed only while no stripe is accumulating and no rebuild is locked.

Accumulation
~~~~~~~~~~~~

The engine keeps two syndrome words for every word of each stripe context: S_P and S_Q, 256 words each, in its SRAMs. A data die i adds d to S_P and g^i d to S_Q. The P die adds its data to S_P only and the Q die adds its data to S_Q only. With every die received, both syndromes are zero.

Dies of one stripe arrive one at a time, each as 256 beats in word order. The two stripe contexts may interleave beat by beat. The beat with ``rs_first`` starts a new stripe: the engine restarts its word count for that context at 0 and the first die writes its contributions instead of adding them (a die that does not feed a syndrome writes zero there). The beat with ``rs_last`` completes the stripe and sets ``STRIPE_DONE`` for the context.

A beat whose ``rs_die`` differs from the previous beat of its context while the context's word count is not 0, or ``rs_last`` on a word other than 255, is an order error: ``ORDER_ERROR`` is set for the context and the beat is taken as if the order were correct. A beat with ``rs_first`` in the middle of a die abandons the old stripe.

Each context's S_P and S_Q are each split into an even and an odd bank by word. A word is read, summed and written back over two cycles, and consecutive beats of one context alternate banks, so beats can be accepted every cycle. When a beat would use the bank whose write-back is in progress (only possible at a restart by ``rs_first``), ``rs_ready`` is low for one cycle and the beat is taken on the next.

Rebuild
~~~~~~~

The ``RS_CMD`` register starts a rebuild of one stripe context with one or two lost dies ``a`` and ``b``. The lost dies are those that were not sent. The engine outputs, for each word ``w`` from 0 to 255, the rebuilt word of die ``a`` (``rb_index = 0``) and then, for a two-die rebuild, of die ``b`` (``rb_index = 1``). ``rb_last`` is on the final beat (512 beats for two dies, 256 for one).

.. list-table:: Rebuilt value for each byte, from the syndromes S_P and S_Q
   :header-rows: 1

   * - lost
     - die a
     - die b
   * - data x, data y
     - d_x = (S_Q + g^y S_P) / (g^x + g^y)
     - d_y = S_P + d_x
   * - data x, P
     - d_x = g^-x S_Q
     - P = S_P + d_x
   * - data x, Q
     - d_x = S_P
     - Q = S_Q + g^x d_x
   * - P, Q
     - P = S_P
     - Q = S_Q
   * - one data die x
     - d_x = S_P
     -
   * - P alone
     - P = S_P
     -
   * - Q alone
     - Q = S_Q
     -

The table names each pair in one order. A command may name its two dies in either order, and ``rb_index`` 0 is always die ``a`` of the command.

One rebuild runs at a time. A command written while a rebuild runs waits, with its context already locked, and starts when the running one ends. A one-die rebuild gives one beat per cycle while ``rb_ready`` is high. A two-die rebuild gives four beats in every five cycles (512 beats in 639 cycles). The first beat of a rebuild is valid within 16 cycles of the ``RS_CMD`` write's response, or of the last beat of the rebuild ahead of it.

A context is locked from the rebuild command until its last ``rb`` beat. RS beats for a locked context are held in the two-entry input buffer with ``rs_ready`` low, so beats of the other context behind it also wait. The rebuild starts only after the context's last write-back. A command for a context that is already locked, or a two-die command with ``a`` equal to ``b``, is ignored and sets ``CMD_ERROR``. A beat with ``rs_first`` in the middle of a die is a restart, not an order error.

Register map
------------

The AXI4-Lite slave decodes byte addresses. Every register is 32 bits at a word-aligned address; unlisted bits read 0 and ignore writes.

.. list-table:: Address space
   :header-rows: 1

   * - byte address
     - contents
   * - 0x0000 to 0x0FFF
     - block registers
   * - 0x1000 + 0x1000 N to 0x1FFF + 0x1000 N
     - registers of partition ``N``, at word address ``(addr >> 2) & 0x3FF`` of its configuration bus

AXI responses: OKAY for a served access. Address bits 1:0 are ignored. A write to a read-only register answers OKAY and changes nothing, and a write-only register reads 0. A write with ``s_axi_wstrb`` other than 4'b1111 is not performed and answers SLVERR. An address at or above 0x5000, or an unlisted register address, answers DECERR (reads return 0). An unlisted address answers DECERR whatever its strobes. An access cut short by a core reset answers SLVERR (reset table under Clocks and resets).

The slave serves one transaction at a time and takes no new address until the current response has been transferred. When a read and a write are both waiting, the write is served first. The slave raises ``s_axi_awready`` and ``s_axi_wready`` together (``s_axi_arready`` alone for a read) and takes the transaction at the next edge only if the valids are still high there. A transaction whose valids have fallen by then, as a master in reset drops them, is not taken.

Block registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``BLOCK_ID``
     - RO
     - 0x504C0001
     - identification
   * - 0x004
     - ``IRQ_STATUS``
     - RO
     - 0
     - bits 3:0 interrupt of partition 0 to 3, bit 4 RS engine
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, as ``IRQ_STATUS``
   * - 0x010
     - ``RS_PQ_DIE``
     - RW
     - 0x00001F1E
     - bits 4:0 P die (30), bits 12:8 Q die (31)
   * - 0x014
     - ``RS_CMD``
     - WO
     -
     - bit 0 context, bits 12:8 die a, bits 20:16 die b, bit 24 two dies; a write starts the rebuild
   * - 0x018
     - ``RS_STATUS``
     - R/W1C
     - 0
     - bit 0 ``STRIPE_DONE`` context 0, bit 1 context 1, bit 2 ``REBUILD_DONE``, bit 3 ``CMD_ERROR``, bit 4 ``ORDER_ERROR`` context 0, bit 5 context 1; bit 8 rebuild busy (RO), bits 10:9 context locked (RO)
   * - 0x01C
     - ``RS_IRQ_ENABLE``
     - RW
     - 0
     - bits 5:0, as ``RS_STATUS``; the RS engine's interrupt is the OR of the enabled status bits

``irq`` is registered on ``aclk`` and is the OR of the enabled bits of ``IRQ_STATUS``. Every block register is in the ``clk`` domain and returns to its reset value on ``rst_n``; ``aresetn`` leaves the block registers unchanged.

Partition registers
~~~~~~~~~~~~~~~~~~~

Word addresses on the configuration bus (byte offset in the window is four times this):

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CAPABILITY``
     - RO
     - 0x00000010
     - bits 7:0 ``COUNT_LANES``
   * - 0x001
     - ``COUNT_READS``
     - RW
     - 7
     - bits 2:0, 1 to 7 (a write of 0 stores 7); every write clears all count rows and cancels a running count pass's update
   * - 0x002
     - ``RECAL_SHIFT``
     - RW
     - 1
     - bits 1:0
   * - 0x003
     - ``STATUS``
     - R/W1C
     - 0
     - bit 0 ``INPUT_ERROR``, bit 1 ``RETRY_DONE``, bit 2 ``COMMAND_DONE``, bit 3 ``STRAY_FEEDBACK``, bit 4 ``UPDATE_CANCELLED``; bits 15:8 (RO) state: bit 8 busy with a retry, bit 9 merge, bit 10 waiting for feedback, bit 11 count pass, bit 12 command busy, bit 13 clear busy
   * - 0x004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 4:0, as ``STATUS``; the partition interrupt is the OR of the enabled status bits
   * - 0x005
     - ``ERROR_CAUSE``
     - RO
     - 0
     - cause of the last input error, kept until the next one: bit 0 short read, bit 1 gap, bit 2 repeated read, bit 3 no complete plane, bit 4 read index 7; bits 10:8 read count of the last retry
   * - 0x006
     - ``COMMAND``
     - WO
     -
     - bits 4:0 context {die, page type}; bit 8 ``RECAL``, bit 9 ``CLEAR``
   * - 0x007
     - ``PAGE_ADDR``
     - RO
     - undefined
     - bits 26:0 ``seqN_page_addr`` of the first beat of the current or last retry
   * - 0x100 to 0x1FF
     - ``TABLE``
     - RW
     - undefined
     - LLR table entry ``{die, page_type, read_count}`` at word 0x100 + that index
   * - 0x200 to 0x3FF
     - ``COUNT``
     - RW
     - 0 after reset
     - counter ``b`` of count row ``r`` at word 0x200 + 8r + b

``RETRY_DONE`` is set when a retry is released. ``COMMAND_DONE`` is set when a ``RECAL`` or ``CLEAR`` command has finished, within 16 cycles of the ``COMMAND`` write's response, after any clear or update that the command waits for. ``STATUS`` bit 9 is set from the start of the merge until the beat with ``llrN_last`` is transferred, bit 10 from then until the first feedback beat, and bit 11 from the first beat of a count pass until the release; while feedback is dropped only bit 8 is set. A ``COMMAND`` write with both or neither of bits 8 and 9 does nothing.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Each SRAM has one port, which the units share. The configuration bus holds ``cfg_ack`` back (and so the AXI response) until its access has been done, so a register access never fails for a busy port.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table access during a merge
     - the merge uses the entry it fetched at its start; a write takes effect for later merges
   * - table write and ``RECAL`` to the same entry
     - served in the order they reach the partition; the later one stays
   * - count row access during a count pass or its update
     - the access is served before or after the update, in arrival order; a write made before the update is added to
   * - ``COUNT_READS`` write during a count pass
     - the pass's update is cancelled and every row is cleared
   * - ``CLEAR`` of the pass's own context during a count pass
     - the pass's update is cancelled and the context's rows are cleared
   * - ``CLEAR`` of another context, or ``RECAL``, during an update
     - waits until the update is written
   * - ``COMMAND`` write while a command is busy
     - the write is held (``cfg_ack`` waits) until the running command ends, and then starts
   * - feedback during input or merge
     - accepted and dropped, sets ``STRAY_FEEDBACK``
   * - RS beat for a context being rebuilt
     - held with ``rs_ready`` low until the rebuild's last beat
   * - both stripe contexts at once
     - free order, beat by beat; each context uses its own SRAMs
   * - RS beat on the bank being written back
     - ``rs_ready`` low for one cycle, then taken

Partition ports
---------------

``llr_part`` has the channel's stream ports without the channel number (``seq_*``, ``llr_*``, ``fb_*``), ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``irq`` and the configuration bus:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``cfg_req``
     - 1
     - in
     - access request, held until ``cfg_ack``
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write
   * - ``cfg_addr``
     - 10
     - in
     - word address
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_rdata``
     - 32
     - out
     - read data, valid with ``cfg_ack``
   * - ``cfg_ack``
     - 1
     - out
     - one-cycle pulse when the access is done; ``cfg_req`` falls in the next cycle

The partition's ``rst_n`` is synchronous to ``clk``, already synchronized at the top. A ``cfg_req`` is held until ``cfg_ack``, and the next request starts no earlier than the cycle after ``cfg_req`` falls.

Final revision
--------------

The final revision adds a de-randomizer to every partition, for NAND dies that no longer randomize on chip. Everything above holds for it as well, except for the additions of this section. Its architecture and worked examples are in ``derandomizer.rst``.

Keystream
~~~~~~~~~

``KEY_POLYNOMIAL`` gives a polynomial over GF(2) without its constant term, which is always 1. Bit ``i`` is the coefficient of x^(i+1), so the degree ``d`` is the index of the highest set bit plus one, and a value of 0 stands for p(x) = 1 (``d`` = 0).

The start value of a retry is ``V = KEY_SEED xor {8'b0, page_addr[26:3]}``, with ``page_addr`` taken from the retry's first beat. Bits ``d`` and above of ``V`` are not used. The page's keystream is

* ``z_j = V[j]`` for ``j < d``,
* ``z_(j+d) = p_(d-1) z_(j+d-1) xor ... xor p_1 z_(j+1) xor z_j``, where ``p_i`` is bit ``i-1`` of ``KEY_POLYNOMIAL``,

and it is all zero for ``d`` = 0. Codeword ``c = page_addr[2:0]`` uses key bit ``K_k = z_(16384 c + k)`` for cell ``k``, so key bit ``K_(64w+i)`` belongs to bit ``i`` of word ``w``.

.. list-table::
   :header-rows: 1

   * - pass
     - rule
   * - merge
     - The LLR of cell ``64w+i`` leaves with bit 3 XORed with ``K_(64w+i)`` when its magnitude (bits 2:0) is not 0. An LLR of magnitude 0 leaves as the table gives it.
   * - count
     - The true bit of cell ``i`` of feedback beat ``k`` is ``fbN_data[i]`` XOR ``K_(64(k mod 256)+i)``. Bins, categories and count rows are as in the base revision.

With ``KEY_POLYNOMIAL`` at 0 the keystream is zero, and the partition gives the base revision's LLRs and counts.

Registers
~~~~~~~~~

The final revision uses partition words 0x008 to 0x00A. Its AXI slave answers DECERR for partition words from 0x00B to 0x0FF, where the base revision answers it from 0x008. Each register is in the ``clk`` domain and returns to its reset value on ``rst_n``.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CAPABILITY``
     - RO
     - 0x00000110
     - bits 7:0 ``COUNT_LANES``, bit 8 de-randomizer present
   * - 0x008
     - ``KEY_POLYNOMIAL``
     - RW
     - 0
     - bits 31:0, bit ``i`` the coefficient of x^(i+1); 0 turns the de-randomizer off
   * - 0x009
     - ``KEY_SEED``
     - RW
     - 0
     - bits 31:0, XORed with the row into the start value
   * - 0x00A
     - ``KEY_STATUS``
     - RO
     - 0
     - bit 0 precompute due or running, bit 1 keystream of the current retry not ready (its first beat has been taken and its jump waits or runs), bits 13:8 degree of ``KEY_POLYNOMIAL`` (0 to 32)

Jump and precompute
~~~~~~~~~~~~~~~~~~~

Each retry jumps to its codeword's keystream during its input phase, whatever the polynomial. The jump starts in the second cycle after the retry's first beat has been taken and lasts 97 cycles for codewords 0 and 1, up to 163 for codewords 2 to 4, 196 for 5 and 6, and 229 for codeword 7. The keystream is ready in the cycle after, at most 231 cycles after the first beat, and the merge waits for it. A retry holds the keystream from the start of its jump until its release, and it uses the values of ``KEY_POLYNOMIAL`` and ``KEY_SEED`` that stand when its jump starts.

Every write of ``KEY_POLYNOMIAL`` makes a precompute of 394 cycles due. It starts in the cycle after the write's ``cfg_ack``, or, while a retry holds the keystream, in the cycle after ``seqN_ready`` rises at that retry's release. A further write during a precompute starts it again. A retry whose first beat comes while a precompute is due or running goes on with its input, and its jump starts in the second cycle after the precompute's last cycle. Its keystream is then ready no more than 624 cycles after the first cycle of the last precompute, and its first LLR beat is valid no more than 632 cycles after that cycle. Only a one-read retry can be held by this, because its merge would otherwise start 514 cycles after its first beat.

.. list-table:: Where key requests meet
   :header-rows: 1

   * - case
     - outcome
   * - ``KEY_POLYNOMIAL`` or ``KEY_SEED`` write while a jump runs
     - the write is held (``cfg_ack`` waits) until the jump ends, at most 229 cycles
   * - ``KEY_POLYNOMIAL`` write at any other time
     - stored at once, and a precompute becomes due (above)
   * - ``KEY_SEED`` write at any other time
     - stored at once and used from the next jump
   * - either write during the merge, feedback or count of a retry
     - the running retry keeps its keystream, and the new value applies from the next retry
   * - first input beat while a precompute is due or running
     - input goes on as usual, the jump waits for the precompute, and the merge waits for the jump
   * - input error during the jump
     - the jump stops at the release, and a due precompute may then start
   * - core reset
     - both registers return to 0 and no precompute is due, so the keystream is zero until ``KEY_POLYNOMIAL`` is written

Key change
~~~~~~~~~~

Software changes the key of a channel while it is idle:

1. Stop issuing retries to the channel and wait until ``STATUS`` bit 8 is clear.
2. Write ``KEY_POLYNOMIAL`` and ``KEY_SEED``.
3. Poll ``KEY_STATUS`` until bit 0 is clear.
4. Resume retries.

A key change while retries run is not supported. Its only rule is the one above, that a retry uses the pair that stands when its jump starts, so a jump that starts between the two writes uses the new polynomial with the old seed.
