Peniche-LLR specification
=========================

Peniche-LLR is the soft-read LLR generator and cross-die RS rebuild engine of a four-channel SSD controller. When a codeword fails hard decoding, the channel sequencer re-reads it up to seven times at shifted thresholds. Our block stores those reads, merges them into 4-bit LLRs for the LDPC decoder cluster, and later counts the corrected bits that the decoder returns, so that the LLR tables can be recalibrated from real data. If soft decoding fails as well, the RS engine rebuilds the codeword from the other dies of its stripe. The block is built in the ASAP7 PDK at 1.125 GHz.

What is seen at the ports and registers is specified in ``interface.rst``, and this document does not repeat it. Here we describe how the block is built and why it is sized the way it is. Floorplan, area and timing figures marked as first-cut are estimates, and they are replaced at RTL freeze by figures from the first synthesis.

Levels and revisions
--------------------

The block has two levels. The top ``peniche_llr`` holds the RS engine, the AXI4-Lite slave and the port buffers. Four identical partitions ``llr_part``, one per NAND channel, hold the read planes and the LLR datapath. The partition is hardened once, and its one GDS is placed four times as ``u_part0`` to ``u_part3``, all in R0 orientation.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells, base / final (estimate)
     - SRAMs
   * - top
     - ``peniche_llr``
     - 1
     - 14,000 / 14,000
     - 8
   * - partition
     - ``llr_part``
     - ``u_part0`` to ``u_part3``
     - 24,000 / 26,000
     - 9 each

Two revisions are delivered. The base revision is built and signed off first. The final revision adds a de-randomizer to each partition for the next NAND generation. It changes no pin, no SRAM and no outline, so both revisions share one floorplan. The final revision is a variant of each sign-off configuration (``signoff/llr_part.toml`` and ``signoff/peniche_llr.toml`` with ``-D variant=final``), not a new design name.

Partition
---------

Units
~~~~~

``lane_path``
   The 64-lane datapath. In the merge pass it reads the same word of all seven planes each cycle, forms each cell's 3-bit bin as the number of used planes in which the cell reads as one, and looks the bin up in the LLR table entry of the retry. In the count pass it reads the planes again in step with the corrected bits, sorts each cell into one of 16 categories (true bit, bin), and adds per-category population counts into 16 pass accumulators.

``seq_in``
   Pairs the 32-bit read beats into 64-bit words and writes each read to its plane. It keeps a written flag and a beat count per plane, decides the read count when ``seq_last`` arrives, and detects the input errors.

``count_store``
   Adds the 16 accumulators into the context's two count rows at the end of a count pass, halving the context first when a counter would overflow. It also runs the clears after reset, after a ``COUNT_READS`` write and on command.

``recal``
   Turns a context's two count rows into one table entry on a ``RECAL`` command.

``part_regs``
   The partition's registers, reached over the configuration bus, and the interrupt.

``retry_ctl``
   The retry state machine (input, merge, feedback, count, release) and the arbitration of each SRAM's single port between the units.

Merge pipeline
~~~~~~~~~~~~~~

The decoder's scheduler allows at most six cycles from the first plane read to the first LLR at the port. We use five and keep the sixth as slack.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - registered at the end of the cycle in
   * - 0
     - read address at the seven plane SRAMs
     - the SRAMs
   * - 1
     - read data leaves the SRAMs (218 ps)
     - capture flops at each macro's pin edge
   * - 2
     - carry to the lanes
     - lane input flops in the spine
   * - 3
     - bin of each cell
     - bin flops, 3 bits a lane
   * - 4
     - table lookup, and the sign flip in the final revision
     - output flops under the ``llr`` pins
   * - 5
     - first beat at the port, ``llr_valid`` high
     -
   * - 6
     - slack
     -

The table entry for (die, page type, read count) is read from the table SRAM while the input phase ends, so it is in a register long before cycle 4. We capture the plane data at the macro before it crosses the partition because the SRAM's clock-to-output leaves too little of the cycle for the trip to the lanes. An RTL assertion holds the six-cycle limit.

When ``llr_ready`` is low, the output flops hold their beat. The SRAM read data cannot be held, because a plane's output is only valid in the cycle after its read. The beats already in flight are therefore dropped, and the reads restart at the word after the held beat once the port takes it. A stall costs five cycles of refill and needs no buffer. The retry figures below assume ``llr_ready`` held high.

Count pass
~~~~~~~~~~

The count pass starts with the first feedback beat of a successful decode whose read count equals ``COUNT_READS``. Each accepted beat issues a read of the same word of the planes, and the corrected bits are delayed to meet the plane data at the lanes. ``COUNT_LANES`` lanes (16 to 64, planned 64) count one word in ``64 / COUNT_LANES`` cycles while the lane flops hold the word, so a pass takes 16,384 / ``COUNT_LANES`` cycles. The population counts of 64 inputs are split over two pipeline stages.

``COUNT_LANES`` is the main sizing parameter of the partition. It sets the width of the population counts and the feedback rate, and ``CAPABILITY`` reports it, so that software and the testbench know the pass length.

Retry occupancy
~~~~~~~~~~~~~~~

The partition takes no new read data until a retry is released. A seven-read retry with no stalls occupies it as follows.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles at 64 lanes
     - cycles at 16 lanes
   * - input, 7 reads of 512 beats
     - 3,584
     - 3,584
   * - merge, 256 beats
     - 256
     - 256
   * - count, 16,384 / ``COUNT_LANES``
     - 256
     - 1,024
   * - pipeline fill, handshakes and count store update
     - at most 64
     - at most 64
   * - total
     - 4,160
     - 4,928

The specification bounds the retry at 4,928 cycles, and the retry less its count pass at 3,904 cycles. Our plan of 4,160 cycles is 768 below the first bound. It meets the second with no margin, so the 64 overhead cycles are a hard budget. They cover the merge pipeline (6), the count pipeline, the count store update (at most 16 cycles after ``fb_last``) and the release. The workload run measures both figures.

Top
---

RS engine
~~~~~~~~~

``rs_engine`` accumulates the P and Q syndromes of two stripe contexts in eight ``sram_128x64`` wrappers. Each context has a P even, P odd, Q even and Q odd bank of 128 words, so word ``w`` lives in bank ``w mod 2``. An incoming beat is first multiplied by ``g^die`` for the Q sum, in pipeline stages ahead of the loop. The P die enters only the P sum and the Q die, unmultiplied, only the Q sum.

The accumulation loop is one cycle by architecture. A word is read from its bank in one cycle, and in the next cycle the read data passes the XOR with the incoming word and the write-back mux (which selects the incoming word alone for the first die of a stripe) and is written back to the same macro. In that second cycle the next word of the stripe is read from the other bank, so each bank alternates between a read and a write and the engine takes a beat every cycle. The XOR and mux of each bank are placed at its pin edge. The two contexts use separate SRAMs and may interleave beat by beat. A restart by ``rs_first`` can land on the bank that is being written back, and ``rs_ready`` then drops for one cycle. An RTL assertion checks that no bank is read and written back in one cycle.

A rebuild reads S_P and S_Q word by word and forms one or two lost codewords. The coefficients (``g^-x`` and ``1 / (g^x + g^y)``) are computed once per command from log and antilog tables in logic, and eight general GF(2^8) multipliers then serve each word. A context is locked from its command to its last ``rb`` beat. The rebuild issues a read only against free space in a short output buffer that holds as many beats as the read pipeline can have in flight, so ``rb_ready`` can stall at any time. The output is 64 bits wide, so the buffer is cheap here, unlike on the 256-bit LLR port.

Configuration path and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_slave`` runs on ``aclk`` and serves one transaction at a time. ``reg_bridge`` carries each access to the ``clk`` side, decodes the block registers and drives the configuration bus of each partition (``cfg_req`` to ``cfg_ack``). The two clocks are synchronous, so the bridge needs no synchronizer, only paths timed between the two clocks.

Each reset has a ``reset_sync`` wrapper of two flops in its own domain. The core reset then passes two register stages on its way to the partitions' ``rst_n`` pins, and the top keeps a copy of the last stage (``core_ready``), which the AXI slave waits for. SRAMs, clock gates and synchronizers are all used through wrappers (``rtl/mem/`` for the SRAMs). Clock gates are ASAP7 ``ICG`` cells with their test enable on ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - ASAP7 macro
     - size (um)
     - count
     - use
   * - ``sram_256x64``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 7 per partition
     - read planes, one per re-read
   * - ``sram_64x256``
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1 per partition
     - bin counts, 64 rows of eight 32-bit counters
   * - ``sram_256x32``
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1 per partition
     - LLR tables, one entry per die, page type and read count
   * - ``sram_128x64``
     - ``fakeram7_128x64``
     - 16.72 x 21.6
     - 8 at the top
     - RS syndrome banks

That is 36 macros in the partitions and 8 at the top, 44 in all. Every macro has one read/write port, all its pins on the west edge on M4, and read data one cycle after the address. Its Liberty view is abstract and typical-only (a flat 218 ps clock-to-output and 50 ps setup and hold), so every figure below that rests on it is an estimate.

The kit's simulation models cannot be used. The 256x64 and 256x32 models OR a write into the old word, and the 64x256 and 128x64 models are empty stubs. Every wrapper therefore has our own model, which overwrites on a write and drives X on the read data after a cycle without a read, so that no logic can rely on held read data.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - logic
   * - ``clk``
     - ``clk`` port
     - 0.8888 ns (1.125 GHz)
     - partitions, RS engine, core side of the bridge
   * - ``aclk``
     - ``aclk`` port, ``clk`` divided by two outside the block
     - 1.7776 ns
     - AXI slave, AXI side of the bridge, ``irq``

``aclk`` rises with every other rising edge of ``clk``. The functional SDC declares it as a generated clock of the ``clk`` port (divide by 2), so transfers between the two are timed as synchronous. The two edges still reach our ports through different chip wiring, so we allow 20 ps of skew between the ``clk`` and ``aclk`` ports. Chip integration must keep the port-to-port skew within that allowance, and the SDC adds the 20 ps to the uncertainty of every path between the two clocks, for setup and for hold. The partitions see only ``clk``.

In scan shift the external divider is bypassed and the tester drives both ports at 100 MHz, so the shift SDC declares ``clk`` and ``aclk`` as two 10 ns clocks. The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high). Scan is full, with 20 chains (four per partition and four for the top's own logic).

Resets are active low and asynchronous at the port. No ASAP7 scan flop has an asynchronous reset, so each reset is synchronized in its domain and used synchronously. We size each reset's minimum length so that the whole domain is in reset before the port reset ends. An access in the first cycle after the reset then always meets a domain that has been fully reset, whatever the phase at which the reset started.

.. list-table::
   :header-rows: 1

   * - reset
     - stages to clear
     - cycles
     - minimum length
   * - ``rst_n``
     - the asynchronous edge to the next ``clk`` edge (1), synchronizer (2), pipeline to the partitions (2), the registers' own synchronous reset (1), ``core_ready`` seen at an ``aclk`` edge (1)
     - 7 of ``clk``
     - 8 of ``clk``
   * - ``aresetn``
     - the asynchronous edge to the next ``aclk`` edge (1), synchronizer (2), the registers' own synchronous reset (1)
     - 4 of ``aclk``
     - 8 of ``aclk``

A core reset alone returns the partitions, the RS engine and the core side of the bridge to their reset state. The ``clk`` ready and valid outputs go low, an AXI transaction in flight ends with SLVERR, and the AXI slave takes no new transaction until ``core_ready`` is high again. After the reset each partition clears its count SRAM (64 cycles) before it raises ``seq_ready``. An AXI reset alone resets the slave, the AXI side of the bridge and ``irq``. The core side runs on, so the streams are not disturbed, and a configuration access that has already started in a partition or in the RS engine finishes there while its response is dropped. The exact port behaviour for each case is given in the reset table of ``interface.rst``.

Floorplan
---------

Every figure in this section is first-cut. The outline is set again at RTL freeze from measured synthesis of both revisions.

Partition area
~~~~~~~~~~~~~~

Utilization is the area of all standard cells of the routed database (logic, buffers, clock tree, hold cells and taps, but not fill or decap) over the core area less the macro area. The macros take 7 x 702 + 1,556 + 351 = 6,823 um2. The standard-cell area is built up from the cell estimate as follows.

.. list-table::
   :header-rows: 1

   * - item
     - base (um2)
     - final (um2)
   * - logic, 24,000 and 26,000 cells at about 0.1 um2
     - 2,400
     - 2,600
   * - scan flops over plain flops, about 3,500 flops at 0.07 um2 more
     - 250
     - 260
   * - hold buffers, up to five on each of 824 SRAM inputs at 0.06 um2
     - 250
     - 250
   * - clock tree and timing repair, about 20% of logic
     - 480
     - 520
   * - total
     - 3,380
     - 3,630

The 824 SRAM inputs are the address, data, chip enable and write enable pins of the nine macros (7 x 74 + 264 + 42). The growth from the scan netlist to routing was 8 to 24% in the sign-off tool's notes (*Tool traps between a stock flow and sign-off*, section on ASAP7), and we take 20%. The hold buffers are counted on the base's placed database rather than guessed.

We size the outline for 55% with the final revision. That needs 3,630 / 0.55 = 6,600 um2 of free area, 13,420 um2 of core. The height is set by the plane columns (three 42 um planes, 126 um) and the rows below them, which gives 130 um. The width is then 104 um, a core of 13,520 um2 with 6,697 um2 free. The base revision fills it to 50% and the final to 54% by this estimate, close to the planned 51% and 55%.

Macro placement
~~~~~~~~~~~~~~~

Planes 0 to 2 stand in a west column mirrored (MY) so that their pins face east, and planes 3 to 5 in an east column in R0 with their pins facing west. Each column keeps a 6 um pin channel on its inner side, and the spine between the channels holds the lane datapath. Plane 6 (MY) stands in the south-west of the spine with its pins toward the lanes. The count SRAM (R0) stands in the north-east of the spine with its pins toward ``count_store`` and ``recal`` in the north-west. The table SRAM (R0) stands on the east side of the spine below the count SRAM, with its pins toward the lanes. No two macros share a pin channel.

Each SRAM has its own address, control and capture flops at its pin edge. ``seq_in``, the LLR output flops and the feedback input flops sit at the south end of the spine under their pins. The macros block M1 to M4 only, so the south pins under the columns reach the spine over them on M5 and M6.

Block outline
~~~~~~~~~~~~~

The top is about 460 x 215 um (2.1 : 1). The four partitions stand in one row, P0 to P3 from west to east, 8 um apart (the specification allows channels of at most 12 um), with their bus pins facing south. The row takes 4 x 104 + 3 x 8 = 440 um, and the partitions' margins and a 10 um east channel make up the width.

A south strip of 30 um holds the port buffers and redistributes each partition's buses to the interface-grouped pins on M4 and M6. Its height comes from the widest cut, between P2 and P3. About 530 signals cross there (all of ``llr3`` and ``seq3`` moving west, ``fb0`` to ``fb2`` moving east), and 30 um gives about 1,100 tracks (625 on M4 at 48 nm and 469 on M6 at 64 nm). That leaves about half the tracks for the port buffers' pin access and the supply.

A north strip of 40 um holds the RS engine, the AXI slave, the register bridge and the reset synchronizers under the north pins. The RS engine's eight SRAMs stand as four facing pairs (P even and odd, Q even and odd of each context), with each pair's XOR and write-back logic between their pin edges. The RS buses run to the east end of the south edge in the east channel, with repeaters and pipeline flops.

The 130 um row and the two strips make 200 um, and the core margins bring the height to about 215 um.

Pins
~~~~

All 1,730 wide signals leave on the south edge in the decoder cluster's order, grouped by interface and then by channel, from west to east: ``seq0`` to ``seq3``, ``llr0`` to ``llr3``, ``fb0`` to ``fb3``, ``rs``, ``rb``. AXI4-Lite, clocks, resets and scan enter on the north edge. Every port has a buffer next to it.

Each partition has 397 bus pins on its south edge (70 ``seq``, 259 ``llr``, 68 ``fb``). Its clock, reset, configuration bus, scan chains and interrupt are on its north edge.

Timing
------

Period
~~~~~~

At SS (0.63 V, 100 C) the 888.8 ps period leaves 861.8 ps after the 27 ps setup uncertainty, and the 5% derate takes about 40 ps of a full-cycle path, so about 820 ps remain for logic and wire. Hold is checked at FF with 8 ps of uncertainty. The SRAMs carry a 10% derate because their view is typical-only.

.. list-table:: Longest expected paths
   :header-rows: 1

   * - path
     - estimate
   * - SRAM read data to the capture flop (218 ps derated 10%, up to 60 um of wire)
     - about 300 ps
   * - RS bank loop (read data, XOR, write-back mux, 50 ps SRAM setup)
     - about 450 ps
   * - 64-input population counts of the count pass
     - two pipeline stages
   * - port paths through the south strip
     - up to 300 um of buffered wire in 150 ps

Both SRAM figures rest on the abstract SRAM view and are estimates. Flops are LVT, and SLVT is used only where a path needs it, below the specification's 32% of cells.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's. The partition's budgets for its south pins are the top's plus 150 ps, which the south strip's wire and buffers may use. The configuration bus, the partition's interrupt and its ``rst_n`` come from registers in the north strip and take 450 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - top (ps)
     - partition (ps)
   * - read data and sideband, ``seq_valid``, ``llr_ready``, decoder feedback (in)
     - 355
     - 505
   * - LLR data, ``llr_valid``, ``llr_last`` (out)
     - 400
     - 550
   * - ``seq_ready``, ``fb_ready`` (out)
     - 480
     - 630
   * - RS input, ``rb_ready`` (in)
     - 445
     -
   * - rebuild data, ``rb_valid``, ``rb_last``, ``rs_ready`` (out)
     - 480
     -
   * - AXI4-Lite and ``irq``, against ``aclk``
     - 890
     -
   * - configuration bus, ``irq``, ``rst_n``
     -
     - 450
   * - scan ports in shift
     - 4,000
     - 4,000

Port budgets count from the registers' mean clock arrival, not from the clock port. An output budget then holds from the flop that drives the port, and the tree's insertion delay does not eat it. The ready outputs have the least time. At the top, ``seq3_ready`` crosses about 300 um in 382 ps including the flop's clock-to-output. Output flops of the far ready outputs therefore sit beside their ports, and the partition's ready outputs leave it from flops under their pins.

Clock tree
~~~~~~~~~~

The SRAM inputs need about 50 ps of hold. The tree builder would put the SRAMs on a macro tree that clocks them well before their own address and data flops, which costs many hold buffers. We disconnect the SRAM clock pins before clock tree synthesis and hang them on the register tree after it. The top's tree is built against the clock latency that the partition views give, and a flat timing run across both levels checks the result.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - consumer
     - power (mW)
   * - 7 plane SRAMs at 3 mW
     - 21
   * - count SRAM
     - 3
   * - table SRAM
     - 1.5
   * - partition logic (estimate)
     - about 20
   * - one partition
     - about 45
   * - RS engine SRAMs, 8 at 1.5 mW
     - 12
   * - top logic (estimate)
     - about 8
   * - block
     - about 200

The macro figures are the specification's. The logic figures are estimates until the workload run gives the activity. The block averages about 2 W/mm2, but the partition row carries about 45 mW in each 13,500 um2, some 3.3 W/mm2, and that sets the grid.

The specification allows 2% static drop per rail. The drops of the two levels add, so we share the limit as 0.5% in the partition and 1.5% at the top. The top is fed from its bump positions, not from its whole strap set. The sign-off tool's notes (same document, section on ASAP7) report 1.3% on the top grid at 1.6 W/mm2 with each rail's bumps 50 um apart, each bump fed as points on the straps under its 16 um pad. Static drop grows with power density and with the square of the bump pitch, so our 3.3 W/mm2 gives about 2.7% at 50 um and 1.7% at 40 um. We therefore ask for bumps at most 40 um apart per rail over the partitions and use M8 and M9 straps wider than in that case to close the rest. If the first grid misses, a 36 um pitch (1.4% by the same scaling) is the next step. The partition needs a dense M5 and M6 grid to stay within 0.5%.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply
   * - partition
     - M1 to M6
     - dense M5 and M6 grid, VDD and VSS brought out as M6 straps
   * - top
     - M1 to M7, M7 crossing the partitions
     - M7 straps joining the partitions' M6 straps, M8 and M9 to the bumps

Final revision
--------------

The final revision adds the de-randomizer. It is not built yet. The next generation's NAND dies stop randomizing on chip, so each partition removes the randomization on the way to the decoder and puts it back on the corrected bits.

A keystream comes from an LFSR seeded by the page address. Bits 2:0 of the page address are the codeword's index in the page, so the keystream starts 16,384 steps further for each index. The state is jumped to the codeword's offset during the input phase and kept, so the count pass restarts from it without a second jump. In the merge pass each keystream bit flips the sign of its cell's LLR. LLRs are sign-magnitude, so that is one XOR per lane in the lookup stage and adds no cycle. In the count pass the same keystream is applied to the corrected bits before counting. Seed and polynomial are written over AXI4-Lite into free register space, and the page address pins already exist.

Two needs set its size. With a programmable polynomial, 64 keystream bits a cycle need a leap matrix held in flops, because 64 steps of the LFSR in one cycle are far too deep. The jump to codeword 7 is 114,688 steps and must finish inside the shortest input phase, 512 cycles for a one-read retry. Plain stepping at 64 a cycle would take 1,792 cycles, so the jump uses matrix powers. The count pass needs ``COUNT_LANES`` keystream bits a cycle, which the same leap matrix gives.

We estimate 2,000 to 5,000 cells a partition, against the specification's 8% (about 2,000 cells). The de-randomizer's RTL therefore gets a trial synthesis before the base RTL freeze, and the partition outline is sized from that result. If it comes out above 8%, the planned size is corrected and the base lands below 51%. The base keeps the page address pins, the register space, the spare merge cycle and the outline that the final revision needs.

Verification and sign-off
-------------------------

The reference model in ``model/`` is written from ``interface.rst`` and covers the merge and count passes, the count store, recalibration and the RS syndromes and rebuild, without cycle timing. The self-checking top-level testbench in ``tb/`` is written from the specification and checks the block's outputs against the model's.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - sustained seven-read retries on all channels with RS traffic, the retry cycle figures and the activity for power
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, mid-traffic and from a random state, and an access in the first cycle after it
   * - ``reset_axi``
     - ``aresetn`` alone in the same cases
   * - ``reset_both``
     - both resets together and overlapping, in each cycle of a transfer between the clocks
   * - ``backpressure``
     - ``llr_ready`` and ``rb_ready`` stalls and gaps in every valid input
   * - ``count_rules``
     - when a count pass runs, clears, ``COUNT_READS`` writes during a pass, halving near 2^31
   * - ``input_errors``
     - short, missing, repeated and out-of-order reads, read index 7, release without feedback
   * - ``rs_rebuild``
     - interleaved stripes, the bank hazard, every kind of lost pair, the context lock, order errors
   * - ``registers``
     - the register map, responses and the contention cases of ``interface.rst``

The RTL carries two assertions, one on the six-cycle merge latency and one that no bank is read and written back in one cycle.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for each level and each revision. Our own scripts cover the targets that it does not measure: a scan shift simulation through every chain, a four-state reset simulation in which no control output is unknown after reset, flat timing across both levels, partition utilization, channel widths, the block's aspect ratio, the SLVT share and the merge latency.
