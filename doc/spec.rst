Peniche-LLR specification
=========================

Peniche-LLR is the soft-read LLR generator and cross-die RS rebuild engine of a four-channel SSD controller. When a codeword fails hard decoding, the channel sequencer re-reads it up to seven times at shifted thresholds. Our block stores those reads, merges them into 4-bit LLRs for the LDPC decoder cluster, and later counts the corrected bits that the decoder returns, so that the LLR tables can be recalibrated from real data. If soft decoding fails as well, the RS engine rebuilds the codeword from the other dies of its stripe. The block is built in the ASAP7 PDK at 1.125 GHz.

What is seen at the ports and registers is specified in ``interface.rst``, and this document does not repeat it. Here we describe how the block is built and why it is sized the way it is. Measured figures name the run record in ``runs/`` and the commit they come from. Timing from placement (ideal clocks, placement parasitics) and anything that rests on the abstract SRAM view are estimates, and they are marked as such.

Levels and revisions
--------------------

The block has two levels. The top ``peniche_llr`` holds the RS engine, the AXI4-Lite slave and the port buffers. Four identical partitions ``llr_part``, one per NAND channel, hold the read planes and the LLR datapath. The partition is hardened once, and its one GDS is placed four times as ``u_part0`` to ``u_part3``, all in R0 orientation.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - cells, base / final
     - SRAMs
   * - top
     - ``peniche_llr``
     - 1
     - 14,000 / 14,000 (estimate)
     - 8
   * - partition
     - ``llr_part``
     - ``u_part0`` to ``u_part3``
     - 27,981 (synthesized) / 34,100 (planned)
     - 9 each

The partition was first estimated at 24,000 cells. The synthesis at 16 counting lanes gave 26,921 cells (21,963 logic, 4,958 flops and clock gates), 12% over the estimate, so the planned base size is now the measured one. The final revision was first planned 8% above it (29,100 cells). Its trial synthesis came to 32,434 cells (under Final revision below), so the plan was corrected to that figure with 2% for the changes up to the freeze (33,100 cells). The repairs after the freeze (under RTL freeze) added 151 flops, mostly the 24-bit pass accumulators, and wider adders in ``count_store``, and brought the synthesized partition to 27,981 cells in the base and 33,541 in the final revision. The plan is therefore 34,100 cells, the maximum of the ``synth_cells`` goal in ``signoff/llr_part_final.toml``. The placed top holds 13,627 logic cells and 1,291 flops besides its taps (``runs/peniche_llr/place.rst``).

Two revisions are delivered. The base revision is built and signed off first. The final revision adds a de-randomizer to each partition for the next NAND generation. It changes no pin, no SRAM and no outline, so both revisions share one floorplan. It also keeps the design names and sign-off configurations of the base, because it is held as patches on the base and built from a patched copy (under Final revision below).

Partition
---------

Units
~~~~~

``lane_path``
   The datapath. In the merge pass it reads the same word of all seven planes each cycle, forms the 3-bit bin of each of the word's 64 cells as the number of used planes in which the cell reads as one, and looks the bin up in the LLR table entry of the retry. In the count pass it reads the planes again in step with the corrected bits, sorts the cells of ``COUNT_LANES`` lanes at a time into one of 16 categories (true bit, bin), and adds per-category population counts into 16 pass accumulators.

``seq_in``
   Pairs the 32-bit read beats into 64-bit words and writes each read to its plane. It keeps a written flag and a beat count per plane, decides the read count when ``seq_last`` arrives, and detects the input errors.

``count_store``
   Adds the 16 accumulators into the context's two count rows at the end of a count pass, halving the context first when a counter would overflow. It also runs the clears after reset, after a ``COUNT_READS`` write and on command. A rows read of ``recal`` that is waiting is served ahead of a clear of every row or an update requested after it.

``recal``
   Turns a context's two count rows into one table entry on a ``RECAL`` command, with the ``COUNT_READS`` and ``RECAL_SHIFT`` captured at the command.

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
     - the bin buffer, 3 bits a lane
   * - 4
     - table lookup at the buffer head, and the sign flip in the final revision
     - output flops under the ``llr`` pins
   * - 5
     - first beat at the port, ``llr_valid`` high
     -
   * - 6
     - slack
     -

The table entry for (die, page type, read count) is read from the table SRAM while the input phase ends, so it is in a register long before cycle 4. We capture the plane data at the macro before it crosses the partition because the SRAM's clock-to-output leaves too little of the cycle for the trip to the lanes. An RTL assertion holds the six-cycle limit, and ``scripts/checks/merge_latency.sh`` measures 5 cycles from the first read address at the macro pins to ``llr_valid``.

The SRAM read data cannot be held, because a plane's output is only valid in the cycle after its read. The bins therefore go into a six-entry buffer, and the output flops load from its head. A read is issued only against a credit, and a beat holds its credit from the read until the port takes it. Seven credits (six buffer entries and the output flop) cover the six cycles from read to port, so the merge keeps one beat per cycle with ``llr_ready`` high and stops issuing reads when it is low. No beat is lost or repeated, and the refill after a stall costs nothing beyond the stall. The buffer is 6 x 192 bits of clock-gated flops, one gate per entry. The retry figures below assume ``llr_ready`` held high.

Count pass
~~~~~~~~~~

The count pass starts with the first feedback beat of a successful decode whose read count equals ``COUNT_READS``. The partition counts with 16 lanes (``COUNT_LANES`` in ``llr_part.sv``). Each accepted beat issues four reads of the same word of the planes, one for each group of 16 lanes, and the matching 16 corrected bits travel with each read to meet the plane data at the lanes. A feedback beat is therefore taken every 4 cycles (``fb_ready`` is high one cycle in four), and a pass of 256 beats takes 1,024 cycles. The category counts are split over two pipeline stages, first within groups of eight lanes and then over the two groups. The 16 pass accumulators are 24 bits wide, which counts a pass of up to 2^18 - 1 beats of 64 cells exactly. A row counter stays below 2^31 and the update halves it at most once, so a pass count below 2^24 always fits.

``COUNT_LANES`` is the main sizing parameter of the partition. It sets the width of the population counts and the feedback rate, and ``CAPABILITY`` reports it, so that software and the testbench know the pass length. We chose it from a synthesis of the three lane counts that divide 64 (``runs/llr_part/synth_count_lanes.rst``, commit 5fa1996 and build copies of it).

.. list-table::
   :header-rows: 1

   * - ``COUNT_LANES``
     - cells
     - standard-cell area (um2)
     - count pass (cycles)
   * - 64
     - 31,859
     - 4,222
     - 256
   * - 32
     - 28,778
     - 3,756
     - 512
   * - 16
     - 26,921
     - 3,514
     - 1,024

Sixteen lanes came nearest the 24,000-cell estimate, and the RTL was set to 16 in commit f7e928f. The longer pass still fits the retry bounds below.

Retry occupancy
~~~~~~~~~~~~~~~

The partition takes no new read data until a retry is released. A seven-read retry with no stalls occupies it as follows.

.. list-table::
   :header-rows: 1

   * - phase
     - plan at 16 lanes (cycles)
   * - input, 7 reads of 512 beats
     - 3,584
   * - merge, 256 beats
     - 256
   * - count, 16,384 / ``COUNT_LANES``
     - 1,024
   * - pipeline fill, handshakes and count store update
     - at most 64
   * - total
     - at most 4,928

The specification bounds the retry at 4,928 cycles, and the retry less its count pass at 3,904 cycles. At 16 lanes the plan meets both with no margin, so the 64 overhead cycles are a hard budget. They cover the merge pipeline (5), the count pipeline, the count store update (at most 16 cycles after ``fb_last``) and the release.

The ``workload`` run measures the retry as the interval between the first beats of consecutive seven-read retries on channel 0 and reports it as the figure ``bench_retry_cycles``. From commit 079c95a on it gives 4,885 cycles, so the overhead is 21 cycles.

.. list-table::
   :header-rows: 1

   * - bound
     - limit (cycles)
     - measured (cycles)
   * - retry
     - 4,928
     - 4,885
   * - retry less its count pass
     - 3,904
     - 4,885 - 1,024 = 3,861

Top
---

RS engine
~~~~~~~~~

``rs_engine`` accumulates the P and Q syndromes of two stripe contexts in eight ``sram_128x64`` wrappers. Each context has a P even, P odd, Q even and Q odd bank of 128 words, so word ``w`` lives in bank ``w mod 2``. An incoming beat is first multiplied by ``g^die`` for the Q sum, in pipeline stages ahead of the loop. The P die enters only the P sum and the Q die, unmultiplied, only the Q sum.

The accumulation loop is one cycle by architecture. A word is read from its bank in one cycle, and in the next cycle the read data passes the XOR with the incoming word and the write-back mux (which selects the incoming word alone for the first die of a stripe) and is written back to the same macro. In that second cycle the next word of the stripe is read from the other bank, so each bank alternates between a read and a write and the engine takes a beat every cycle. The XOR and mux of each bank are placed at its pin edge. The two contexts use separate SRAMs and may interleave beat by beat. A restart by ``rs_first`` can land on the bank that is being written back, and ``rs_ready`` then drops for one cycle. An RTL assertion checks that no bank is read and written back in one cycle.

A rebuild reads S_P and S_Q word by word and forms one or two lost codewords. The coefficients (``g^-x`` and ``1 / (g^x + g^y)``) are computed once per command from log and antilog tables in logic, and eight general GF(2^8) multipliers then serve each word. The coefficients of a beat are selected into registers a cycle ahead, because each coefficient bit drives 64 gates of the multipliers. A context is locked from its command to its last ``rb`` beat. The rebuild issues a read only against free space in a short output buffer that holds as many beats as the read pipeline can have in flight, so ``rb_ready`` can stall at any time. The output is 64 bits wide, so the buffer is cheap here, unlike on the 256-bit LLR port.

Configuration path and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``axi_slave`` runs on ``aclk`` and serves one transaction at a time. It raises its ready outputs for one cycle when a write's address and data (or a read's address) are waiting, and takes the transaction only if the valids are still high at the next edge, because a master in reset drops them in between. ``reg_bridge`` carries each access to the ``clk`` side, decodes the block registers and drives the configuration bus of each partition (``cfg_req`` to ``cfg_ack``). The two clocks are synchronous, so the bridge needs no synchronizer, only paths timed between the two clocks.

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

In scan shift the external divider is bypassed and the tester drives both ports at 100 MHz, so the shift SDC declares ``clk`` and ``aclk`` as two 10 ns clocks. The modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high). The shift SDCs (``constraints/llr_part.shift.sdc``, ``constraints/peniche_llr.shift.sdc``) hold ``scan_en`` at 1 and the SE pin of every ICG clock gate at 0. OpenSTA passes no rising clock edge through an ICG whose SE is held at 1, and every register behind a clock gate would then go untimed in shift. With SE at 0 and ENA free the CLK to GCLK arc is the same as with SE at 1, and every register is timed in shift. Scan is full, with 20 chains (four per partition and four for the top's own logic).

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

A core reset alone returns the partitions, the RS engine and the core side of the bridge to their reset state. The ``clk`` ready and valid outputs go low, and the AXI slave takes no new transaction until ``core_ready`` is high again. An AXI transaction still without its response when ``core_ready`` falls, at the fourth ``clk`` edge after ``rst_n`` falls, ends with SLVERR. After the reset each partition clears its count SRAM (64 cycles) before it raises ``seq_ready``. An AXI reset alone resets the slave, the AXI side of the bridge and ``irq``. The core side runs on, so the streams are not disturbed, and a configuration access that has already started in a partition or in the RS engine finishes there while its response is dropped. The exact port behaviour for each case is given in the reset table of ``interface.rst``.

Floorplan
---------

Both outlines are computed by the flow from the netlist and the bus counts, not typed in. ``flow/llr_part/floorplan.tcl`` sizes the partition, and ``flow/peniche_llr/floorplan.tcl`` builds the top around four copies of it.

Partition area
~~~~~~~~~~~~~~

Utilization is the area of all standard cells of the routed database (logic, buffers, clock tree, hold cells and taps, but not fill or decap) over the core area less the macro area. The macros take 7 x 702 + 1,556 + 351 = 6,823 um2. The floorplan builds the standard-cell area from the synthesized netlist and plans the base for 51%. The table gives the figures of the first placed runs, from the 16-lane synthesis of ``runs/llr_part/synth_count_lanes.rst``. Its final column is the plan made with the specification's 8% for the final revision, which the trial synthesis has since exceeded.

.. list-table::
   :header-rows: 1

   * - item
     - base (um2)
     - final, planned (um2)
   * - synthesized logic
     - 2,069
     - 2,235
   * - flops and clock gates, 1,445 synthesized, after the swap to scan flops
     - 1,802
     - 1,946
   * - repair and clock tree, 15% of the two above
     - 581
     - 627
   * - hold buffers, five ``BUFx2`` on each of 824 SRAM inputs
     - 300
     - 300
   * - taps
     - 155
     - 155
   * - total
     - 4,907
     - 5,263

The 824 SRAM inputs are the address, data, chip enable and write enable pins of the nine macros (7 x 74 + 264 + 42). Repair and the clock tree grow the logic by 8 to 24% on ASAP7 in the sign-off tool's notes (*Tool traps between a stock flow and sign-off*, section on ASAP7), and we plan for 15% on top of the scan swap and taps, which the floorplan counts exactly.

Against this plan, the routed base holds 4,484.6 um2 of standard cells, 46.3% of the outline (``make part-route`` at commit f16cb15, ``runs/llr_part/route_tall.rst``). The final revision's trial synthesis, grown by the base's ratio of routed to synthesized area, comes to an estimated 5,336.9 um2, or 55.1% (``runs/llr_part/final_trial.rst``).

The height is set by the top's outline, which must be about twice as wide as tall (derived under Block outline below). That gives a partition core about 156 um tall. The three planes of a column stack at a 43.2 um pitch (eight rows, so every plane lands on the M4 track grid) and stand flush with the north edge, and the 26.46 um band of rows under them runs along the whole south edge for the bus-side flops and repeaters, so the core is 156.06 um tall. The area alone would then give a core 105.07 um wide (4,711 / 0.51 = 9,237 um2 free with the taps, at commit c5aa3fd), but the macros need 105.69 um, so the core is 105.732 x 156.060 um and the planned utilization 50.5%. The final revision fills the same outline to about 55% by this plan.

The first placed runs used a nearly square core of 126.144 x 130.410 um, sized for height first from the columns. ``runs/peniche_llr/outline.rst`` records why it changed.

The clock tree run 2 of ``runs/llr_part/cts_sram_clock.rst`` inserted 4,473 hold buffers and ended at 46.0% utilization. Most of its hold buffers sit on scan inputs rather than on SRAM inputs, so the total lands near the plan while the split differs.

Macro placement
~~~~~~~~~~~~~~~

Planes 0 to 2 stand in a west column mirrored (MY) so that their pins face east, and planes 3 to 5 in an east column in R0 with their pins facing west. Both columns are flush with the core's north edge, and every macro origin lies on the M4 track grid so that its pins are on tracks (``runs/llr_part/route_offtrack_pins.rst``). Each column keeps a 6 um pin channel on its inner side, between 1 um halos, and the spine between the channels holds the lane datapath. Plane 6 (MY) stands in the south-west of the spine, 16.2 um above the core's south edge, with its pins toward the lanes. The count SRAM (R0) stands flush in the north-east of the spine with its pins toward ``count_store`` and ``recal`` in the north-west. The table SRAM (R0) stands below it, with its pins toward the lanes. No two macros share a pin channel, and the macros need at least 105.7 um of core width.

Each SRAM has its own address, control and capture flops at its pin edge. ``seq_in``, the LLR output flops and the feedback input flops sit in the 16.2 um of spine below plane 6, under their pins. The macros block M1 to M4 only, so the south pins under the columns reach the spine over them on M5 and M6.

Block outline
~~~~~~~~~~~~~

The four partitions stand in one row, P0 to P3 from west to east, with their bus pins facing south. The top's strips and channels are sized for the buses that cross them, with half the routing tracks counted for the buses (18.2 tracks per um on M4 and M6, and the same on M5 and M7). The rest go to the pin access of the port buffers and repeaters, the straps and the vias.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - set by
   * - partition gap
     - 8.316
     - 8 um, rounded up so that each partition origin lies on the 0.432 um grid of sites and M5 tracks (the specification allows at most 12 um)
   * - east channel
     - 8.802
     - the 142 ``rs`` and ``rb`` bits running north to the RS engine
   * - south strip
     - 30.24
     - the widest cut of the bus wiring, 533 bits
   * - north strip
     - 41.31
     - the RS SRAMs (21.6 um) and a band of 17.6 um for the 640 bits of the banks' read and write buses
   * - core
     - 465.534 x 229.770
     - the first partition 0.216 um east of the core edge, on the same grid
   * - die
     - 467.694 x 231.930
     - 1.08 um margins, 2.02 : 1

The widest south cut lies just east of the P2/P3 channel, where ``seq3`` and most of ``llr3`` run west and ``fb0`` to ``fb2`` run east. The three channels themselves carry 404, 327 and 501 bits. The RS engine's eight SRAMs stand as four facing pairs (P even and odd, Q even and odd of each context) flush with the north edge, ending over the east edge of ``u_part3``, with each pair's XOR and write-back logic between their pin edges. The RS port registers stand beside their ports at the east end of the south strip, and the stripe input's head stage in the lower 40 um of the east channel (``runs/peniche_llr/place.rst``). These figures are from the floorplan at commit f016231. Off that grid, the partitions' M5 pins lay off the top's tracks, and ``cfg_ack`` had no access point (``runs/peniche_llr/pin_access.rst``).

No repeater or gate of the top in a channel between partitions connects to a cell beyond the next partition east or west (``flow/peniche_llr/channel_hops.tcl``). The top routes nothing across a partition below M7, and M7 runs north and south only, while placement and repair estimate every wire as a straight line. A net between the north strip and the east channel was buffered along a line through ``u_part3``, and legalization put some repeaters in the P2/P3 channel and the next ones in the east channel: such a hop could only be routed around the partition's north or south end, through the east channel's tracks. After its repair, the placement stage moves each such cell to the far side of the partition it crosses and legalizes it again, until none is left; the channels keep the repeaters of the nets that run north and south through them (``runs/peniche_llr/channel_hops.rst``).

The outline follows from the partition. With ``w`` and ``h`` the partition's core, the top is

* W = 4 (w + 2.16) + 3 x 8.316 + 8.802 + 0.216 + 2.16 = 4w + 44.77 um wide, and
* H = (h + 2.16) + 30.24 + 41.31 + 2.16 = h + 75.87 um tall.

W = 2H gives h = 2w - 53.5. With w x h held at the partition's core area of about 16,450 um2, that is about 105 x 156 um, which the macros' 105.7 um width allows. The floorplan at commit f016231 gives a die of 467.694 x 231.930 um, 2.02 : 1. The first floorplan, with the nearly square partition, was 545.724 x 206.280 um (2.65 : 1). ``scripts/ci/check_floorplan.tcl`` holds the aspect between 1.8 and 2.2.

Pins
~~~~

All 1,730 wide signals leave on the south edge on M5, in the decoder cluster's order, grouped by interface and then by channel, from west to east: ``seq0`` to ``seq3``, ``llr0`` to ``llr3``, ``fb0`` to ``fb3``, ``rs``, ``rb``. They are spread evenly over the edge, 2 um clear of each corner, at a mean pitch of 0.316 um, each on an M5 track. The 192 AXI4-Lite, clock, reset, scan and interrupt pins stand at a 0.48 um pitch in the middle of the north edge. Every port has a buffer next to it.

Each partition has 397 bus pins on M5 on its south edge (70 ``seq``, 259 ``llr``, 68 ``fb``), spread evenly on the track grid. Its clock, reset, configuration bus, scan chains and interrupt are on its north edge at 0.48 um.

RTL freeze
~~~~~~~~~~

The base RTL is frozen at commit c5aa3fd. Every later change to it needs a reason from a report, a review or a failing test. The outlines follow from the utilization rule of the final revision (55%), whose trial synthesis fills the partition's core to an estimated 55.1% (``runs/llr_part/final_trial.rst``), and from the 2 : 1 outline of the top derived above.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um2)
   * - ``llr_part``
     - 107.892 x 158.220
     - 105.732 x 156.060
     - 17,071
   * - ``peniche_llr``
     - 467.694 x 231.930
     - 465.534 x 229.770
     - 108,472

Changes after the freeze:

- ``rtl/part/lane_path.sv``: the merge-latency check waits until ``rst_n`` has been low once. Reason: sign-off's ``gatesim`` runs on the top's synthesized netlist (run of commit 3446743) stopped at cycle 0 on this check, since a gate-level run starts the reset pipeline at random values and ``rst_n`` reached the partition high with ``latency_cycles`` undefined. The check is simulation-only (outside ``SYNTHESIS``); the synthesized netlist does not change.
- ``rtl/top/axi_slave.sv``: a transaction is taken only if its valids are still high at the edge where the readies stand. Reason: a write whose valids the master dropped in an AXI reset, before the readies rose, was issued to the core and made.
- ``rtl/top/axi_slave.sv``: the next-state assignment is cast to the state type. Reason: Icarus Verilog did not compile the top without it, which stopped the four-state reset simulation. The synthesized netlist does not change.
- ``rtl/part/retry_ctl.sv``: the count pass and the port's rate come from one decision at the first beat. Reason: with the first beat taken together with the last LLR beat, or in the cycle of a ``COUNT_READS`` write, a pass ran with ``fb_ready`` held high and lost 64 cells.
- ``rtl/part/lane_path.sv``, ``rtl/part/llr_part.sv``, ``rtl/part/count_store.sv``: the pass accumulators are 24 bits (under Count pass). Reason: at 15 bits a pass of 512 beats of one category read 0.
- ``rtl/top/rs_rebuild.sv``: the coefficients of the next beat are registered, selected with the condition that sets ``capture_index``, where a mux behind ``capture_index`` had fed the multipliers. Reason: sign-off of the top failed setup on both revisions in the clean run of commit 67556d4, by 1.9 ps from ``q_coef[6]`` in the base and by 75.8 ps from ``capture_index`` in the final revision, both through the select and its fan-out into the rebuild FIFO. The beats do not change.
- ``rtl/part/recal.sv``, ``rtl/part/count_store.sv``: a ``RECAL`` takes ``COUNT_READS`` and ``RECAL_SHIFT`` at its command, and its rows read goes ahead of a later clear or update. Reason: a ``RECAL`` that waited behind a clear or an update wrote an entry from a later ``COUNT_READS``, ``RECAL_SHIFT`` or clear.

Each die area stands as a goal (``die_area_um2``) in the level's sign-off configuration. The base fills the partition's core below its band of 49 to 53% (the README's status table gives the figure and its run), because the outline is sized for the final revision, whose de-randomizer is 19% of the base rather than the planned 8%.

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
   * - category counts of the count pass
     - two pipeline stages
   * - port paths through the south strip
     - up to 300 um of buffered wire in 200 ps (150 ps for the LLR interface)

Both SRAM figures rest on the abstract SRAM view and are estimates. At the top's placement the bank loops have 462 to 497 ps of slack (``runs/peniche_llr/place.rst``). Flops are LVT, and SLVT is used only where a path needs it, below the specification's 32% of cells.

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's. The partition's budgets for its south pins are the top's plus what the south strip's wire and buffers may use: 200 ps for the sequencer and feedback interfaces and 150 ps for the LLR interface. The pin order puts one channel's sequencer pins (``seq3``, at the west end, for ``u_part3``) and one channel's feedback pins (``fb0``, east of the middle, for ``u_part0``) about 300 um of strip wire from their partition, and on the routed top that wire took 201 ps from the ``seq3`` pins to ``u_part3``, against the 150 ps first planned for every interface; flat timing then failed at ``u_part3``'s clock-gate enable behind ``seq_valid`` while each level passed alone (``runs/peniche_llr/closure.rst``). The LLR pins stand under their partitions. Its north pins (configuration bus, interrupt, ``rst_n`` and ``scan_in`` in ``func``) come from or go to registers in the north strip and take 450 ps. The budgets are set in ``constraints/*.sdc`` and repeated for sign-off in ``signoff/*.toml``.

.. list-table::
   :header-rows: 1

   * - ports
     - top (ps)
     - partition (ps)
   * - read data and sideband, ``seq_valid``, decoder feedback (in)
     - 355
     - 555
   * - ``llr_ready`` (in)
     - 355
     - 505
   * - LLR data, ``llr_valid``, ``llr_last`` (out)
     - 400
     - 550
   * - ``seq_ready``, ``fb_ready`` (out)
     - 480
     - 680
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
   * - ``scan_in`` in ``func``
     - 445
     - 450
   * - ``scan_out`` in ``func``
     - 480
     - none
   * - ``rst_n`` and ``aresetn`` to their synchronizers
     - 500, no hold check
     -
   * - every port in ``shift``
     - 4,000
     - 4,000

In ``func`` the scan inputs keep their setup check at the flops' SI pins although ``scan_en`` is low, so they are timed like core ports. The partition's chains end on a gate with ``scan_en``, so its ``scan_out`` is constant in ``func`` and takes no budget there. The partition's timing views are written with ``scan_en`` free, so they carry the chains' ``clk`` to ``scan_out`` arcs and the ``scan_in`` checks that the top times in ``shift``. The views cannot show that ``scan_out`` is constant in ``func``, so the top's functional SDC holds the partitions' ``scan_out`` pins at 0 by case analysis, and its own ``scan_out`` ports keep the core ports' 480 ps. The resets are asynchronous at the port, so only the wire to the first synchronizer stage is bounded.

Port budgets count from the registers' mean clock arrival, not from the clock port. An output budget then holds from the flop that drives the port, and the tree's insertion delay does not eat it. The ready outputs have the least time. At the top, ``seq3_ready`` crosses about 300 um in 382 ps including the flop's clock-to-output. Output flops of the far ready outputs therefore sit beside their ports, and the partition's ready outputs leave it from flops under their pins.

Each partition input interface also has a boundary slew, the largest slew that the top may deliver at its pins at SS: 60 ps on the sequencer, feedback and ``llr_ready`` inputs, 120 ps on the configuration bus and ``rst_n``, and 240 ps on ``scan_en`` and ``scan_in`` (``constraints/boundary.sdc``). The partition meets its budgets with that slew at its inputs, and the top holds every partition input pin at or below it (next section).

Partition models and boundary slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top and its sign-off time the partitions by their Liberty models, while flat timing (and a chip that times the block flat) sees their netlists. The two agree only if the model is written under the conditions that the top creates at the partition's pins. On the release 1.0 top the model read the paths into the partitions 20 to 40 ps better than flat timing, and we traced four causes, each fixed in ``flow/scripts/views.tcl``.

* Input slew. The views were written with ideal inputs, while the top's strip wires deliver up to 90 ps at the pins. Each input interface now has a boundary slew, the largest slew that the top may deliver there (``constraints/boundary.sdc``). The views compute setup constraints with it and hold constraints with a sharp edge, and each input pin carries it as its ``max_transition``, so the top's repair and its sign-off hold the top's wires to it. The partition's own SDC gives each input's BUFx2 driver the same slew at its input on slow paths.
* Derates. ``write_timing_model`` leaves out the 5% derates (its constraints are the same with and without them), so a setup constraint lacked the late derate of the data path behind the pin and the early derate of the capture clock. Each input constraint is raised to the value of the derated worst path from the pin.
* Clock pin slew. The views are written with the slew that the trunk's pin buffers deliver at the partitions' clock pins (28, 20 and 16 ps at SS, TT and FF), so that the latency behind the pin, which the top balances against (``llr_part_CORNER.clock``), is that of the partition in place.
* Output pin capacitance. The model gave each output pin the capacitance of its port net inside the partition, which the pin's delay table already drives, so the top counted it twice. It is set to 0.

On ``seq_data[18]`` of ``u_part3`` the setup constraint read -105.9 ps in the release 1.0 model and -69.5 ps from flat timing's path, and -76.8 ps in the new model with the 60 ps boundary slew (the top delivered 42 ps on that pin).

.. list-table:: Boundary slew at SS (ps)
   :header-rows: 1

   * - interface
     - worst on the release 1.0 top (base, final)
     - limit
   * - sequencer inputs (``seq_valid``, data, sideband, ``seq_last``)
     - 65.7, 60.3
     - 60
   * - feedback inputs (``fb_valid``, data, ``fb_ok``, ``fb_last``)
     - 84.3, 89.8
     - 60
   * - ``llr_ready``
     - 42.9, 44.1
     - 60
   * - configuration bus and ``rst_n``
     - 102.5, 86.9
     - 120
   * - ``scan_en``, ``scan_in``
     - 92.3, 195.6
     - 240

Each 10 ps of slew at a pin adds about 2.6 ps to the first stage behind it (15.6 ps at the median for 60 ps), and the south streams have the tightest budgets. Their limit is therefore set below the worst seen on the release top, and the top's repair sharpens the feedback pins' last repeaters to meet it. The north interfaces have 450 ps of budget, and 120 ps covers the worst seen with 17% to spare. ``scan_en`` is constant in both modes and ``scan_in`` is timed at 10 ns in shift, so 240 ps covers the 196 ps seen and stays under the cells' 320 ps. With the slew and the derates in the models, the top's change orders close the paths into partition inputs to the same setup margin as every other path; the 25 ps that they added to those paths in release 1.0, for the models' error, is gone. ``scripts/checks/boundary_slew.sh`` times the routed top on the partitions' models at SS in both modes and fails on any partition input pin over its limit. On the release 1.0 base top it fails 70 of 748 pins, all feedback inputs, with ``u_part3/fb_data[42]`` worst at 84.3 ps.

The top's change orders end with a round on the routed extraction of the second (``flow/peniche_llr/eco_paths.tcl``). The rounds before it repair on the resizer's estimates, which size and buffer each net on a Steiner tree of its own, and the router may lay a long hop on M2, whose wire is about twice as slow as the same length on M4 to M6. On every path under the setup margin of 5 ps (port paths with the port-path margins of the swaps, which add the distance from the port reference to the flat mean), each net with more than 15 ps of wire delay is routed again on M6 and M7 (12 ohm/um, against 20 on M4 and 46 on M2; the global router takes a net there while it is marked as a clock net that clocks no register and the clock layers are set to M6 and M7; the mark comes off after the detailed route), and each hold buffer whose removal leaves the hold paths through it at least the 10 ps hold margin at SS and FF is removed. The removal is an edit of the database (the buffer's loads move to its input net), since ``remove_buffers`` keeps a buffer that it takes for a port buffer, as it did with all 15 that the round chose on the final top of 5ab1520's run; each buffer's hold is read again after the removals before it, since buffers on one path share its slack. A net with a load pin over 95% of the 320 ps slew limit puts the half of its loads furthest from its driver behind a buffer of their own at their centroid; a net of fewer than four loads goes to M6 and M7 instead. The second round also marks for a new route each net on a path under the setup margin whose detailed route is longer than twice its pins' half-perimeter plus 20 um and carries more than 15 ps of wire delay: in the run of 5ab1520 the first round's incremental route laid about ten nets beside the rebuild engine's inputs 10 to 12 times longer than before it (8 fF to about 100 fF), and setup read -960 ps at SS. The mark (the driver's pin reconnected inside the incremental global route) did not change the marked nets' routes in the run of 3ad23d1 or in its trial; there the path round's global route, which routes its nets afresh, mended the detours. In the run of 9116912 the final top's ``fb0_ok`` reached ``u_part0`` over two hops of about 85 um that lay almost wholly on M2 (34 ps and 23 ps of wire at SS), and one scan-enable net of 69 pins in a column reached 324 ps at its far pins at FF, while the resizer's estimate saw neither (``runs/peniche_llr/flat_models.rst``).

Every detailed route of the change orders, at both levels and in every round, runs through ``route_with_retries`` (``flow/scripts/finish.tcl``). The router can stop with DRT-1231 (a pin without an access point) on a net near the changed cells that kept its wires; the wires of the nets around that pin then come off and the route runs again, up to four times. ``tests/checks/test_eco_route.py`` (in ``make ci``) fails on a change-order script that calls the detailed router in any other way.

Placed results
~~~~~~~~~~~~~~

Every figure below is a placement estimate at SS with ideal clocks. At the top the partition stands as an abstract of its placed database, so paths through it use the partition's placement estimate as well.

.. list-table::
   :header-rows: 1

   * - level and stage
     - commit
     - setup WNS (ps)
     - record
   * - partition, placement
     - not recorded, before 83e69c2
     - +2.7
     - ``runs/llr_part/cts_sram_clock.rst``
   * - partition, clock tree (propagated clocks)
     - not recorded, before 83e69c2
     - -7.5
     - ``runs/llr_part/cts_sram_clock.rst``, run 2
   * - partition, global route
     - 83e69c2
     - -10.8
     - commit message of 83e69c2, no overflow
   * - partition, placement
     - 079c95a
     - -3.8
     - place stage summary, no run record yet
   * - top, placement
     - 079c95a
     - -60.3
     - ``runs/peniche_llr/place.rst``, ``runs/runs.csv`` (``peniche_llr.place.6``)
   * - partition, placement (105.7 x 156.1 um)
     - db2ea3f
     - +23.1
     - ``runs/peniche_llr/outline.rst``
   * - top, placement (2.01 : 1)
     - db2ea3f
     - -29.8
     - ``runs/peniche_llr/outline.rst``

The partition's one miss after the tree is a clock-gating check from ``llr_ready`` to the accumulator gate, which is clocked 170 ps ahead of the mean register arrival. The rebuild at 079c95a, whose abstract the top's last run uses, placed at -3.8 ps (TNS -7.0 ps). No clock tree or routing result of that rebuild is recorded.

At the top, the run at 079c95a failed five endpoints, all but one of them ready outputs of the partitions that cross the die: ``seq3_ready`` (-60.3 ps), ``fb0_ready`` (-46.6), ``seq2_ready`` (-44.0) and ``fb1_ready`` (-2.3), with one rebuild FIFO bit at -0.03 ps. With the narrower partitions of db2ea3f two remain, ``fb0_ready`` (-29.8 ps) and ``seq3_ready`` (-23.9 ps). The pin order fixes their distance, since ``seq3`` lies west of ``llr0`` and ``fb0`` east of ``llr3``. In the abstract, ``seq_ready`` reaches the partition pin 224 ps after the clock, which leaves the top 382 ps for about 320 um. Two fixes are planned: the partition's ready flops move under their pins, as planned above, and these top nets are routed on M6 and M7.

Clock tree
~~~~~~~~~~

The SRAM inputs need about 50 ps of hold. The tree builder would put the SRAMs on a macro tree that clocks them well before their own address and data flops, which costs many hold buffers. We disconnect the SRAM clock pins before clock tree synthesis and give them a branch of their own after it: a ``BUFx16f`` at the centroid of their clock pins drives a ``BUFx12`` beside each macro, fed two stages above the top of the register tree so that the SRAMs are clocked with the registers (``flow/llr_part/clock.tcl``, run 2 of ``runs/llr_part/cts_sram_clock.rst``). The top's tree is built in parts (``runs/peniche_llr/clock_tree.rst``). Its registers are split into four regions (north strip west and east, east channel, south strip), each with a root buffer at its registers' centre and a tree of its own, and the RS clock gates hang on the clock port's net with a tree behind each. A leaf whose registers spread over more than 60 um (half-perimeter) is split in two, each half with a leaf buffer at its centre (``runs/peniche_llr/flat_reference.rst``). Every region root and clock gate is delayed at its root until it meets the latest. The partition clock pins hang on an H of buffers above the partitions, at double spacing. The global route stage routes the H itself: each of its three nets drops on M5 from its pins to one M6 row above the trunk, the root's row below the branches'. Left to the router, the east branch of the release 1.0 top ran on M4 with jogs to M2 every 4.3 um along ``u_part2``'s north edge, 3.1 kohm from the root against 1.7 kohm on the west branch, and ``u_part2`` and ``u_part3`` were clocked 12 ps after ``u_part0`` and ``u_part1`` at SS and 11 ps at FF. A wire's delay is much the same at every corner, so no cell swap could balance both corners. On that top's global routes the M6 trunk brings the four pins within 0.2 ps at SS and FF.

Flat timing counts the port budgets from the mean clock arrival over all the block's registers, which the partitions' registers dominate (19,648 of 20,944 in the base), and the top's own timing counts them from the mean of its own. The two must be the same, or every port path of the top is timed against a different clock flat. The tree stage brings the top's registers to the partitions' registers in steps of a delay buffer, on placement estimates, from the mean register arrival that the partition's views carry (``llr_part_CORNER.clock``). The change orders on the routed database then balance on extracted parasitics (``flow/peniche_llr/eco.tcl``). They estimate the flat mean from the top's registers, the partitions' pin arrivals and the views' mean behind the pins, weighted by register count, and change the top's shared clock buffers, region roots, root delay buffers and trunk buffers, one at a time and each the best of all, until the top's mean and the flat mean, and the four partition pins, lie as close as they can at SS and FF. Each may swap between LVT and SLVT; all but the trunk's may also change size, and a resized buffer is placed again between cells that stand and its nets are routed again. An SLVT swap moves a clock about three times as far at SS as at FF, and most resizes about twice, while a wire's delay is the same at both, so the step closes only what the corners share. What is left at FF is given to hold repair instead: from the hold round on, the minimum input delays of ``clk`` are lowered by the distance from this level's port reference register to the flat mean at FF, so that input paths get the hold margin that flat timing needs. A register that the tree left on a branch net (one that also feeds leaf buffers) is moved to the nearest leaf of that net, and a leaf above a port register that stands further before the mean than the port-skew limit takes a smaller size where one brings it within. ``scripts/checks/flat_timing.sh`` prints the mean arrival of each group of registers.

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

The macro figures are the specification's. The logic figures are estimates until the workload run gives the activity. The block averages about 1.8 W/mm2 over its 466.7 x 231.9 um die, but the partition row carries about 45 mW in each partition's 107.9 x 158.2 um, some 2.7 W/mm2, and that sets the grid.

The specification allows 2% static drop per rail. The drops of the two levels add, so we share the limit as 0.5% in the partition and 1.5% at the top. The top is fed from its bump positions, not from its whole strap set. The sign-off tool's notes (same document, section on ASAP7) report 1.3% on the top grid at 1.6 W/mm2 with each rail's bumps 50 um apart, each bump fed as points on the straps under its 16 um pad. Static drop grows with power density and with the square of the bump pitch, so our 2.7 W/mm2 gives about 2.2% at 50 um and 1.4% at 40 um. We therefore place bumps 40 um apart per rail and use M8 and M9 straps wider than in that case for margin. If the first grid misses, a 36 um pitch (1.1% by the same scaling) is the next step. The plan was made for 3.3 W/mm2 on a 13,500 um2 partition (1.7% at 40 um), and the larger measured partition lowers the density. The partition needs a dense M5 and M6 grid to stay within 0.5%.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply (width and pitch in um)
   * - partition
     - M2 to M6
     - M1 and M2 rails, M5 straps (0.12 at 2.16), M6 straps (0.288 at 4.32), VDD and VSS brought out as M6 pins
   * - top
     - M2 to M7, M7 crossing the partitions
     - M1 and M2 rails, M5 and M6 straps in the strips, M7 straps (0.544 at 2.7) landing on the partitions' M6 pins, M8 straps (groups of three 2.0 straps 3.2 apart for each rail, repeated at 20) and M9 straps (groups of three 2.0 straps 3.2 apart for each rail, repeated at 40) to the bumps

The first top grid (M7 at 10.8 um, single 1.6 um straps on M8 and M9) dropped 4.13% on VDD and 3.82% on VSS in sign-off, and the grid above is its rework (``runs/peniche_llr/ir.rst``). The kit allows 2 um at most on M8 and M9, so each rail runs as a group of three straps 3.2 um apart. Asked for one strap at a time, ``pdngen`` left out straps that stood within about 2 um of an earlier definition's without a message, so each group is one definition of repeated nets, and the floorplan's strap count stops the flow on a short group (``runs/peniche_llr/closure.rst``). The rows under the macros' placement blockages are cut, so that no cell, tap or filler stands where the rails have no via. The bumps stand on the M9 groups, 40 um apart per rail in both directions, with the VSS bumps offset by half a pitch from the VDD bumps, and a rail whose last row leaves more than half a pitch to the core's edge gets a row at that edge. Each 10 um pad feeds every strap under it at points 2.5 um apart, and these points are the top's IR sources. ``flow/peniche_llr/bumps.tcl`` (``make top-bumps``) writes them from the floorplan, the copy committed as ``signoff/peniche_llr.bumps.toml`` is included by the top's sign-off configuration, and sign-off fails when it differs from the built one.

Final revision
--------------

The final revision adds a de-randomizer to every partition, because the next generation's NAND dies no longer randomize on chip. The controller stores each cell as its data bit XORed with a keystream bit, from a programmable polynomial of degree up to 32 and a start value made of ``KEY_SEED`` and the page's row. In the merge pass the keystream flips the sign of every LLR whose magnitude is not 0, and in the count pass it is XORed into the corrected bits before they are sorted. Planes, bins, count rows and tables stay in the domain of the stored bit, so counting and recalibration work as in the base. The registers are specified in ``interface.rst`` (Final revision), and ``derandomizer.rst`` gives the architecture in detail.

``keystream`` holds the keystream itself rather than a register state, as a window ``W`` of 96 bits. A two-level Karatsuba array forms the next 64 bits each cycle from ``W`` and ``R`` = x^96 mod p, so the polynomial enters through 32 flops of ``R`` instead of leap matrices held in flops. ``keystream_jump`` is a serial multiplier modulo p. After each ``KEY_POLYNOMIAL`` write it precomputes ``R`` and ``P`` = x^16384 mod p in 394 cycles. For each retry it then jumps to the codeword's offset by square-and-multiply on ``P`` and fills the start copy of ``W``, 97 to 229 cycles in all. The keystream is ready at most 231 cycles after the retry's first beat, well before the merge of a one-read retry can start at 514 cycles. A retry whose first beat meets a precompute has its merge held by ``retry_ctl`` until its keystream is ready, at most 113 cycles late. The sign flip shares the lookup stage, so the merge latency stays at 5 cycles.

The trial synthesis ran ``make final-synth`` at commit 2f2a95f with the base's synthesis script. The base figures are those of ``make part-synth`` on the RTL of c5aa3fd, which is also the routed base (``runs/llr_part/final_trial.rst``).

.. list-table::
   :header-rows: 1

   * - synthesized partition
     - cells
     - flops and clock gates
     - standard-cell area (um2)
   * - base
     - 27,069
     - 4,959
     - 3,519.5
   * - final
     - 32,434
     - 5,379
     - 4,188.4
   * - growth
     - 5,365 (19.8%)
     - 420
     - 668.9 (19.0%)

The specification allows 8% for the final revision, and the de-randomizer misses it. It adds 19.0% to the base's area (19.8% to its cells), close to the 18% estimated before the RTL was written. The cause is the array. A programmable polynomial at 64 keystream bits a cycle needs 64 parities of 32 products in every cycle, and the array synthesized alone (``make final-units``) takes 2,914 cells and 386.7 um2, about 11% of the base's area on its own. No choice of the other units brings the total near 8%, and even a degree limit of 16 would leave about 11% by the estimate of ``derandomizer.rst``. In the trial's timing the array's path takes 467.7 ps and leaves 378 ps of slack at SS, without wire (``make final-timing``).

The routed base holds 1.274 times its synthesized area. Grown by that ratio, the final partition needs an estimated 5,336.9 um2, 55.1% of the current outline against the specification's 55%. The outline and degree 32 therefore stay, and the base lands below 51% (46.3%, under Partition area), as the plan foresaw for a de-randomizer above 8%. If the trial route of the final revision comes out above 55%, a degree limit of 24 saves about 1.1 points.

The base stays as committed. The final revision's RTL is ``eco/final/rtl.patch`` and its testbench and model changes are ``eco/final/tb.patch``. ``make final-src`` applies both to a copy of the base in ``build/final/src``, ``make final-synth`` synthesizes the final partition from that copy, and ``make final-bench`` runs the sign-off's design, bench and coverage checks in it (``eco/final/README.rst``). The RTL patch changes the top's ``axi_slave`` as well, which passes partition words up to 0x00A in this revision.

The results below are on the RTL of 2f2a95f with the testbench patch of 0b0b151 (``runs/llr_part/final_tests.rst``). The two ``signoff run`` rows ran on a copy of 5c16071, the ``final-bench`` row in the repository at c979d85.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 -m pytest -q model``
     - 66 passed
   * - ``signoff run signoff/llr_part.toml --only design,bench,coverage,mutants -j 4``
     - pass, 12 of 12 runs, lines 99.18%, branches 98.91%, mutants 29 of 30, control 20 of 20
   * - ``signoff run signoff/peniche_llr.toml --only design,bench -j 4``
     - pass, 12 of 12 runs, ``bench_retry_cycles`` 4,885
   * - ``derandomizer`` on 32-lane and 64-lane copies
     - pass
   * - ``make final-src final-bench``
     - pass, 12 of 12 runs

The trial route of the final partition (with its placement timing, hold and scan insertion) has not been run, nor the sign-off of the final revision beyond the rows above, nor a synthesis of the top with the final revision's decode.

Verification and sign-off
-------------------------

The reference model in ``model/`` is written from ``interface.rst`` and covers the merge and count passes, the count store, recalibration and the RS syndromes and rebuild, without cycle timing. Its tests run with ``python3 -m pytest -q model/``, and one of them regenerates the testbench vectors in ``tests/cases`` and fails when the committed files differ. The self-checking top-level testbench in ``tb/`` is written from the specification and checks the block's outputs against the model's. Its 11 runs are listed in ``designs/peniche_llr.json``.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it exercises
   * - ``workload``
     - sustained seven-read retries on all channels with RS traffic, the figures ``bench_retry_cycles`` and ``bench_count_lanes``, and the activity for power
   * - ``reset_core``
     - ``rst_n`` alone at its minimum length, mid-traffic and from a random state, and an access in the first cycle after it
   * - ``reset_axi``
     - ``aresetn`` alone in the same cases, and cutting a counter write or read 1 to 4 ``aclk`` edges after its valids rose, before or after its handshake
   * - ``reset_both``
     - both resets together and overlapping, in each cycle of a transfer between the clocks
   * - ``backpressure``
     - ``llr_ready`` and ``rb_ready`` stalls and gaps in every valid input, a first feedback beat taken with the last LLR beat, and ``COUNT_READS`` changing in the cycles around a first feedback beat
   * - ``count_rules``
     - when a count pass runs, clears, ``COUNT_READS`` writes during a pass, halving near 2^31, counter accesses around a count store update, passes of 511 to 1,024 beats, on every partition at once
   * - ``recal``
     - recalibration against the reference cases and every step of ``q(n)``, table access beside merges, and 28 cases of a ``RECAL`` held behind a clear or an update with a ``COUNT_READS``, ``RECAL_SHIFT`` or counter write or the end of a pass behind it
   * - ``input_errors``
     - short, missing, repeated and out-of-order reads, read index 7, release without feedback
   * - ``rs_rebuild``
     - interleaved stripes, the bank hazard, every kind of lost pair, the context lock, order errors
   * - ``registers``
     - the register map, responses and the contention cases of ``interface.rst``
   * - ``stress``
     - random traffic with gaps and stalls, random ``COUNT_READS`` and AXI timing, and a reset in the middle (seed 1)

The final revision adds a twelfth run, ``derandomizer``, which covers the keystream, the key registers and their writes in every phase, held merges, resets and a keyed workload (``runs/llr_part/final_tests.rst``).

Every run uses seed 1 only. The figures of the bench, coverage and mutant checks are in the README. Three mutants of the top's draw survive, and no short test reaches them. Bit 22 of a pass accumulator inverted at its adder's input flips that bit of the sum at every word sum, so it is undone at every second one, and with 16 lanes every beat gives four word sums, so every pass ends with the true count. The ``CLEAR`` case of ``count_store``'s read enable stuck at 1 adds count SRAM reads in idle and waiting cycles, whose data no later operation uses before it is read again. The condition of ``reg_bridge``'s address register inverted reloads the address while an access runs, from the AXI slave's address register, which holds the same address until the response.

The RTL carries two assertions. One in ``lane_path`` fires when no LLR beat follows six cycles after the first plane read, and one in ``rs_bank`` fires when a bank is read and written back in one cycle.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` for each level. Our own checks cover what it does not measure.

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - recorded result
   * - ``scripts/checks/reset_x.sh``
     - four-state reset simulation in Icarus of both levels, from X inputs through minimum-length resets, with every control output sampled for X or Z
     - ``llr_part`` passes (6 outputs, 714 cycles, commit 4e25cb9), ``peniche_llr`` passes from commit adbc23b, and the final revision's RTL of 2f2a95f passes
   * - ``scripts/checks/scan_shift.sh``
     - traces every chain of a netlist or placed database and shifts a pattern through it with the kit's cell models
     - the four chains of the partition's ``place.odb`` return it after 1,225, 1,226, 1,225 and 1,226 cycles (commit 4e25cb9). On the end-of-flow netlists (partition of e61d717, top of 5d6cd19), all four partition chains and all 20 chains of the top pass, the partition's in 1,225 or 1,226 cycles and the top's own in 322
   * - ``scripts/checks/merge_latency.sh``
     - measures the merge latency in Icarus, from the first read at the plane pins to the first ``llr_valid``
     - 5 cycles against the limit of 6 (commit 4e25cb9)
   * - ``scripts/checks/flat_timing.sh``
     - times both levels' netlists with their SPEFs in OpenSTA, one session per corner (SS, FF) and mode (``func``, ``shift``), and fails on negative setup or hold slack, on a register without a rising clock edge, on a driver with loads and no parasitics, on an unexpected warning, on a missing file and on a time-out. The SPEFs are read before the SDC, as sign-off reads them, so that the port budgets count from the register nearest the mean clock arrival on the wires, and again after it. In ``shift`` the ICGs' test enables stand at 0, as the shift SDC holds them (under Clocks and resets)
     - on the levels built by ``make signoff`` carried to commit 6df7356: the base fails setup by 5.2 ps at SS from ``rb_ready`` into ``u_rs.rebuild_busy`` and passes hold (+5.1 ps at FF), ``shift`` and the clock and parasitics items; the final revision fails setup by 6.8 ps at SS from ``seq3_data[19]`` into ``u_part3`` and passes hold (+2.2 ps at FF), ``shift`` and the clock and parasitics items (``runs/peniche_llr/flat_reference.rst``)
   * - ``scripts/checks/targets.sh``
     - measures the routed databases: partition utilization by the definition under Partition area (49 to 53% for the base, 53 to 57% for the final revision), every channel between partitions at most 12 um, the top's outline aspect within the floorplan's band of 1.8 to 2.2, and the SLVT share of each level and of the block at most 32%. A database that is not routed fails.
     - on the same databases: channels 8.316 um, outline 2.017 : 1, SLVT 5.95% of the block and 8.21% of the top's own cells pass; partition utilization 46.84% fails its band of 49 to 53%
   * - ``scripts/ci/check_floorplan.tcl``
     - holds a placed database of either level to the floorplan: macros, orientations, halos, pin edges, order and count, channel widths, the top's outline aspect, utilization band, scan chains, the supply grid and unconstrained endpoints
     - the top's placement passes 102 items and fails ``unconstrained`` on 18 endpoints (``runs/peniche_llr/place.rst``)

``scripts/checks/run_all.sh`` runs the reset simulation, the scan shift on the end-of-flow netlists of both levels (``build/*/views``), the merge latency, flat timing and the targets. ``tests/checks/broken_inputs.sh`` shows each of them failing on a broken input: ``fifo_count`` of ``lane_path`` without its reset, a cut scan input, two swapped scan inputs and a scan enable tied low in the partition's ``place.odb``, a latency limit of 4, a partition SPEF with one flop input net slowed down or left out (timed alone at SS in ``func``), the partition timed alone at FF in ``shift`` with its ICG test enables held at 1, as ``scan_en`` alone would hold them (4,532 registers without a clock on the routed base partition of the repaired RTL, finished by commit c8842cd), and the top with ``u_part1`` moved 5 um east. The last case fails only the channel item, so the utilization, outline and SLVT items of ``targets.sh`` have not yet been seen to fail. With the routed views, the top's unconstrained endpoints are ``scan_out[15:0]``, since the partition's views have no arc to ``scan_out``.

Each own check's verdict is judged against the project's rows in ``signoff/pending`` (``scripts/checks/pending.py``), as ``signoff`` judges its own: PASS; OPEN when the check exited with code 1 and every failing item that it printed is covered by a listed row; FAIL otherwise, and FAIL when a listed row of that revision has nothing failing under it. A row covers only a measured ``targets.sh`` item (``targets-ITEM``) or the setup slack items of ``flat_timing.sh`` (``flat_timing``), with ``-final`` for the final revision; a crash, a missing file or tool, a time-out, an unmeasured item or any other failing item is FAIL whatever is listed. ``run_all.sh`` exits with 0 only when no check has FAIL, so ``make signoff`` exits with 0 only when every configuration has SIGNOFF PASS or OPEN and every own check PASS or OPEN. ``tests/checks/test_pending.py`` (in ``make ci``) shows the FAIL cases on made-up check outputs.

The SDC sets no limit on clock-path slew, so no clock-slew check exists.
