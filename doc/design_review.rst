Design review
=============

The plan of Peniche-LLR was reviewed against the specification by working concrete cases through it, and every case that failed is kept below with its severity, the fix as now specified (or the reason for none) and the run that covers it. Rows R1 to R12 came from that review, and rows S1 to S6 from a second reading of the plan. Rows D1 to D12 come from a review of the de-randomizer's architecture in ``derandomizer.rst`` before its RTL was written. Row B1 comes from a review of the partition budgets after the routed base failed flat timing.

.. list-table::
   :header-rows: 1
   :widths: 4 34 6 34 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A three-read retry decodes successfully while ``COUNT_READS`` is 7. No count pass runs, and the plan released a retry only after a count pass or a failed decode, so ``seq_ready`` stays low and the channel stops.
     - serious
     - Feedback beats are always accepted. A retry that runs no count pass (failed decode, or a read count other than ``COUNT_READS``) is released at ``fb_last``.
     - ``count_rules`` (a successful three-read retry and a seven-read retry with ``COUNT_READS`` at another value, each followed by a new retry)
   * - R2
     - Reads arrive as 0, 2, 1 with ``seq_last`` on read 1. Taking the read count from the last beat's index gives 2 and masks plane 2. Reads 0, 1, 3 give 4 with a stale plane 2, and a read cut short leaves stale words.
     - serious
     - ``seq_in`` keeps a written flag and a beat count for each plane. The read count is the number of complete planes 0 to N-1, and a short read, a gap or a repeated read is an input error with a defined outcome.
     - ``input_errors`` (out-of-order, missing, repeated and short reads)
   * - R3
     - The count SRAM holds random data after power-up, a change of ``COUNT_READS`` puts bins of two read counts into one row, and a saturating counter freezes one side of a ratio after about half a million passes.
     - serious
     - Hardware clears every row after a core reset (before ``seq_ready`` rises) and on each ``COUNT_READS`` write, and one context on command. All 16 counters of a context are halved before any of them would reach 2^31. Count rows can be read and written over the register bus.
     - ``count_rules`` (clears after reset and after a ``COUNT_READS`` change, halving from counters preloaded near 2^31), ``recal`` (recalibration from the count rows against the reference cases), ``reset_core`` (count rows cleared by a reset in the middle of a count pass)
   * - R4
     - The kit's ``fakeram_256x64`` and ``fakeram7_256x32`` models OR a write into the old word, so a plane of retry B keeps the ones of retry A. ``fakeram7_64x256`` and ``fakeram7_128x64`` come as empty stubs, so the RS engine cannot be simulated.
     - serious
     - Our own model for each of the four wrappers, which overwrites on a write and drives X on the read data after a cycle without a read.
     - ``workload`` (consecutive retries with different data on the same planes), ``registers`` and ``recal`` (table rewrites), every ``rs_rebuild`` case
   * - R5
     - Word 10 of die 5 followed in the next cycle by word 10 of die 6 of the same stripe needs a read and a write-back of one single-port bank in one cycle, and one update is lost without any error.
     - serious
     - The dies of a stripe arrive one at a time with their words in order, while the two stripes may interleave beat by beat. ``rs_ready`` drops for one cycle on a bank hazard, a broken order sets ``ORDER_ERROR``, and an RTL assertion flags any bank read and write-back in one cycle.
     - ``rs_rebuild`` (two stripes interleaved beat by beat, a restart that must stall, order errors)
   * - R6
     - The de-randomizer needs 64 keystream bits a cycle from a programmable LFSR and a jump of up to 114,688 steps within a 512-cycle input phase. Leap matrices in flops are estimated at 2,000 to 5,000 cells against the specification's 8%, and the outline would be frozen before the size is known.
     - serious
     - The de-randomizer's architecture is reviewed and its RTL synthesized on trial before the base RTL freeze, and the outline is sized from the measured area of the final revision. Above 8%, the planned size is corrected.
     - ``runs/llr_part/final_trial.rst`` (trial synthesis of the de-randomizer, 19% of the base against the planned 8%, before the outline was frozen) and ``runs/llr_part/final_route.rst`` (the final partition routed inside the frozen outline at 54.47%, commit 879e0ab). The base it is added to is measured in ``runs/llr_part/synth_count_lanes.rst`` (26,921 cells).
   * - R7
     - The partition row draws about 3.3 W/mm2. Scaling a case of 1.3% drop at 1.6 W/mm2 with bumps 50 um apart gives 2.5% or more at the top, against a top share of 1.4%.
     - serious
     - The limit is shared as 0.5% in the partition and 1.5% at the top in the locked limits. Bumps stand at most 40 um apart per rail over the partitions, with wide M8 and M9 straps and a dense partition grid.
     - ``signoff run`` ir at both levels: the partition drops 0.19% (VDD) and 0.18% (VSS) at commit cc3854a, and the top 0.86% (VDD) and 1.09% (VSS) at commit 1a45c36; both pass (``runs/peniche_llr/ir.rst``).
   * - R8
     - The cell limits of 52,000 (partition) and 28,000 (top) let a synthesis pass at more than twice the estimates.
     - minor
     - None. The limit is a ceiling at twice each level's estimate because synthesis settings alone move the count by half. The size is held by ``COUNT_LANES`` set nearest the estimate, the outline added to the limits at RTL freeze and the utilization targets.
     - ``runs/llr_part/synth_count_lanes.rst`` (26,921 cells at 16 lanes, 12% over 24,000). The top's synthesis has no cell record yet.
   * - R9
     - The bound of 4,928 retry cycles allows a 16-lane count pass, so a 64-lane build that counts at half rate would pass.
     - minor
     - A second locked goal holds ``bench_retry_cycles - 16384 / bench_count_lanes`` to 3,904. ``CAPABILITY`` reports ``COUNT_LANES``, and the workload prints it as a figure.
     - ``workload`` (``bench_retry_cycles`` 4,885 and ``bench_count_lanes`` 16 from commit 079c95a on)
   * - R10
     - An AXI write to a partition in the first cycle after the core reset ends is accepted while the partition is still in reset, two pipeline stages later.
     - minor
     - The AXI slave waits for ``core_ready``, a copy at the top of the last stage of the partitions' reset pipeline.
     - ``reset_core``, ``reset_axi`` and ``reset_both`` (an access in the first cycle after each reset ends)
   * - R11
     - ``aclk`` derived from the 10 ns shift clock is a 20 ns clock, which breaks the locked 10 ns shift period.
     - minor
     - The shift SDC declares ``aclk`` as a 10 ns clock of its own, and the integration notes state that the tester drives both ports with the divider bypassed.
     - ``signoff run signoff/peniche_llr.toml`` times the ``shift`` mode with ``aclk`` at 10 ns at SS, TT and FF on the routed top (``runs/signoff.csv``, ``slack`` and ``clocks`` items ``*/shift/*``). The shift SDCs hold the ICG test enables at 0, so these items time every register behind a clock gate too. The routed partition of the repaired RTL times all 22,568 endpoints in ``shift`` (``runs/llr_part/repairs.rst``); the top's ``shift`` items of the repaired RTL are not yet measured.
   * - R12
     - About five hold buffers on each of 824 SRAM inputs (some 4,000 cells a partition) were missing from the area budget, and plane 6 and the count SRAM shared one 8.6 um pin channel with 657 pins.
     - minor
     - Hold buffers are measured and counted when the outline is sized, and utilization is defined on the routed database. No two macros share a pin channel.
     - ``runs/llr_part/cts_sram_clock.rst`` (4,473 hold buffers, 46.0% utilization), ``runs/llr_part/route_offtrack_pins.rst``, ``runs/llr_part/placed.png`` and ``scripts/ci/check_floorplan.tcl`` (pin channels and halos)
   * - S1
     - An input error leaves the partition waiting for feedback that never comes. No merge runs, so no LLRs go out and the decoder returns nothing, and ``seq_ready`` stays low.
     - serious
     - A retry with an input error is released as soon as the error is recorded, and ``seq_ready`` rises within 4 cycles.
     - ``input_errors`` (release with no feedback sent)
   * - S2
     - The plan left open how the P and Q dies enter the sums, so a rebuild could produce wrong data.
     - serious
     - ``interface.rst`` gives the field polynomial 0x11D, the generator 2, the usual P and Q sums and the ``RS_PQ_DIE`` register. The P die enters only S_P and the Q die only S_Q.
     - ``rs_rebuild`` and the reference model's tests
   * - S3
     - A new stripe in one context can overwrite the syndromes that a rebuild of the same context is still reading.
     - serious
     - The context is locked from the rebuild command to its last ``rb`` beat. Its RS beats wait in the input buffer with ``rs_ready`` low, and the rebuild starts only after the context's last write-back.
     - ``rs_rebuild``
   * - S4
     - A ``COUNT_READS`` write during a count pass clears the rows, and the pass's update then adds counts of the old read count into the cleared rows.
     - serious
     - The write, or a clear of the pass's own context, cancels the pass's update and sets ``UPDATE_CANCELLED``. Other clears and ``RECAL`` wait until an update is written.
     - ``count_rules``
   * - S5
     - The port budget check looked at an input path (``seq3`` data into P3) and left the clock tree's insertion delay out of the outputs. The tight path is ``seq3_ready``, which crosses about 300 um in 382 ps including the flop's clock-to-output.
     - serious
     - Port budgets count from the registers' mean clock arrival. Output flops of the far ready outputs sit beside their ports, and the partition's budgets carry the south strip's 150 ps.
     - ``runs/peniche_llr/place.rst`` (the far ready outputs still fail by up to 29.8 ps at placement, ``runs/peniche_llr/outline.rst``). ``signoff run`` timing at the top, commit 1a45c36: every port meets its budget, the closest being ``fb0_ready`` (+2.9 ps) and ``rs_valid`` (+5.7 ps). Flat timing across both levels (``scripts/checks/flat_timing.sh``, same build) misses by 19.7 ps from ``seq3_valid`` into ``u_part3``, whose wire takes 201 ps of the south strip's 150 ps; this row is open for that path.
   * - S6
     - The skew between the ``clk`` and ``aclk`` ports was unbounded and missing from sign-off, so a path between the clocks could fail hold at chip level with only 8 ps of uncertainty allowed for.
     - serious
     - A port-to-port skew allowance of 20 ps is specified for chip integration, and the SDC adds it to the setup and hold uncertainty between ``clk`` and ``aclk``.
     - ``constraints/peniche_llr.func.sdc`` carries the 20 ps. ``signoff run`` timing in ``func`` and ``shift`` at SS, TT and FF, commit 1a45c36: every path between ``clk`` and ``aclk`` meets setup and hold with the 20 ps, and hold is met by 13.4 ps at TT and 5.7 ps at FF over all paths.
   * - D1
     - A write of ``KEY_POLYNOMIAL`` (partition word 0x008) never reaches the partition. ``axi_slave`` answers DECERR for every partition word from 0x008 to 0x0FF, and the architecture changes only ``lane_path``, ``retry_ctl`` and ``part_regs``, so the de-randomizer can never be turned on.
     - serious
     - In the final revision ``axi_slave`` passes partition words up to 0x00A and answers DECERR from 0x00B. The final revision's patch, ``eco/final/rtl.patch``, changes this decode together with the partition, and the base keeps DECERR from 0x008, so the top's netlist differs between the revisions.
     - ``registers`` on both revisions (words 0x008 to 0x00B answered as each revision lists them, with reset values and read-back). Routed final revision: ``registers`` passes at gate level on the routed final partition, with the final top's RTL around it, in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way); the routed final top's own gate-level run is listed in the README.
   * - D2
     - The de-randomizer is estimated at about 4,860 cells, 18% of the base against the specification's 8%. Its 760 um2 are added to the planned base of 4,907 um2, which gives 58.6% and leaves the outline open. The base is already routed in its outline at 4,484.6 um2 (46.3%, f16cb15). With the same 760 um2 and about 240 hold buffers on the new scan inputs (2,913 hold buffers end on SI pins in the base, about 0.59 for each of its 4,958 flops and clock gates), the final revision comes to about 54.4%, 0.6 points under the specification's 55%.
     - serious
     - The outline stays, and so does degree 32, which settles the resizing left open in R6. ``spec.rst`` takes the final revision's size from its trial synthesis and its utilization from the routed base. If the trial route of the final revision exceeds 55%, the degree limit drops to 24, which saves about 830 cells (about 1.1 points).
     - ``runs/llr_part/final_trial.rst``: the trial synthesis at 2f2a95f fills the outline to 55.1% when grown by the base's routed ratio. ``runs/llr_part/final_route.rst``: the trial route of the final revision inside the base's routed floorplan comes to 54.47% by ``scripts/checks/targets.tcl`` (band 53 to 57%), so the degree limit stays at 32. Routed final revision: 54.98% by ``scripts/checks/targets.sh --final-part`` and by the sign-off goal ``final_utilization_pct`` in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D3
     - Recalibration writes an LLR of 0 for every bin whose ``|d| >> RECAL_SHIFT`` is 0, and such a cell under a key bit of one leaves as 4'b1000. The interface defines no negative zero, and recalibration itself sets the sign only with a nonzero magnitude, so the decoder's reading of 4'b1000 is undefined.
     - minor
     - The sign flip skips a magnitude of 0. The flip of lane ``i`` becomes ``W[i]`` AND (magnitude not 0), one OA31 gate per lane ahead of the existing XOR2 (64 gates, about 14 um2, one gate more on the lookup path). Only a table entry written as 4'b1000 can then leave as 4'b1000.
     - ``derandomizer`` (an LLR of 0 under a key bit of one leaves as 4'b0000, and an entry of 4'b1000 leaves unchanged) and the model's merge. Routed final revision: ``derandomizer`` passes at gate level on the routed final partition in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D4
     - With ``COUNT_LANES`` at 64 each feedback word is issued in one cycle, and word 0 is issued while ``retry_ctl`` is still in FEEDBACK (``start_pass``). A clock gate for W enabled in the merge and count states misses that issue, W stays at word 0, and every later beat of the pass is counted with the key of the word before it. At 16 and 32 lanes the last group of word 0 is issued in COUNT, so this build hides the fault.
     - minor
     - W's clock gate is enabled from ``merge_start`` to the release (merge, feedback, count and update), still from registered state only. An RTL assertion checks at every count issue that W has stepped once for each word issued since ``count_start``.
     - ``derandomizer`` on the 16-lane build and on a 64-lane build copy, and the assertion in ``keystream``, which fires on a 64-lane copy whose gate misses the step of word 0. Routed final revision: ``derandomizer`` passes at gate level on the routed final partition (16 lanes) in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way); the 64-lane copy is an RTL run only.
   * - D5
     - The held merge has three bounds: about 110 cycles late in the text, for a retry that begins within about 400 cycles of a polynomial write, and 120 cycles in ``derandomizer_writes``. A one-read retry whose first beat comes in the first cycle of a precompute gets its keystream at cycle 394 + 231 = 625 against a merge at 514, so it is 111 cycles late plus the RTL's hand-offs, and only first beats within about 111 cycles of the precompute's start are late at all. The bound counts from the start of the precompute, and a second write restarts it, so two writes 390 cycles apart hold such a retry by about 500 cycles.
     - minor
     - ``derandomizer.rst`` gives one figure, the cycles from the start of the last precompute to a ready keystream (394 + 231 and the RTL's fixed hand-offs, counted in the RTL). It says that each ``KEY_POLYNOMIAL`` write restarts the count and drops the 400-cycle sentence. The test checks that figure.
     - ``derandomizer`` (a one-read retry whose first beat comes 0 to 12 cycles after a polynomial write, and one behind two polynomial writes 390 cycles apart). Routed final revision: ``derandomizer`` passes at gate level on the routed final partition in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D6
     - Software writes ``KEY_POLYNOMIAL`` and then ``KEY_SEED`` while the channel runs. A retry whose jump starts between the two writes uses the new polynomial with the old seed, sends wrong signs to the decoder and counts against wrong true bits, and no register shows which pair a retry used.
     - minor
     - The document gives the software sequence. The channel's retries are stopped (``STATUS`` bit 8 clear), both registers are written, ``KEY_STATUS`` bit 0 is polled until it clears, and retries resume. A key change with retries running is not supported, and its only rule is that a retry uses the pair that stands when its jump starts.
     - ``derandomizer`` (a jump that starts between the two writes, checked against the model with the mixed pair). Routed final revision: ``derandomizer`` passes at gate level on the routed final partition in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D7
     - The split array is proved equal to the plain sum of products by the 32 x 96 unit-vector pairs, which holds only for a circuit that is bilinear by construction, and the proof runs on the Python version. An RTL array with one AND fed from two window terms (for instance ``A + B`` and ``B``) is not bilinear, and no unit-vector pair, which sets a single bit of W, can see it.
     - minor
     - The RTL array is proved equal to ``F_k = parity(R AND W[k+31:k])`` over its 127 inputs in ``eco/final/formal``, by comparing the algebraic normal form over GF(2) of every output of its gate netlist with the plain sum. That form is unique, so the proof does not rest on the array being bilinear. The proof is seen to fail once on an array with one AND input moved from the R side to the W side.
     - ``eco/final/formal/prove_array.sh``, which compares the algebraic normal form of every output of the RTL array's gate netlist with the plain sum and fails on a copy with window bit 14 in place of tap 0 in each 8 x 8 product. SBY with z3 or yices did not finish the same equality in 15 minutes. Routed final revision: the routed final partition's netlist is proved equivalent to its RTL (``equiv``) in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D8
     - The three registers, the new ``CAPABILITY`` bit, the requests that meet and the sign and count rules are given only in ``derandomizer.rst``. The testbench is written from ``interface.rst``, which still gives ``CAPABILITY`` as 0x00000010 and says that the block passes the table bits through unchanged.
     - minor
     - ``interface.rst`` gains the final revision's rows: the registers with their reset values, the held writes among the requests that meet, the sign flip and the count rule with the key bit order, and ``KEY_STATUS``. ``derandomizer.rst`` keeps the architecture.
     - ``registers`` and ``derandomizer``, written from ``interface.rst``. Routed final revision: ``registers`` and ``derandomizer`` pass at gate level on the routed final partition in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D9
     - No reset is given for W, S, R, P, U and the accumulator, so the zero keystream after a core reset rests on the jump filling S with forced zeros before the first merge. An RTL that skips the jump while ``KEY_POLYNOMIAL`` is 0 leaves S unknown after reset and the first merge's signs X. R stays unknown as well, which is harmless only while W is zero.
     - note
     - The document states that these flops have no reset and that the jump, with its fill forced to zero for the degree-0 polynomial, runs for every retry whatever the polynomial.
     - ``reset_core`` and ``reset_both`` on the final revision with the LLR data compared against the model, and ``reset_x.sh``, which passes on the final RTL of 2f2a95f. Routed final revision: ``reset_core`` and ``reset_both`` pass at gate level on the routed final partition from four start states (three seeds and all ones) in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D10
     - W's 96 input selects hang on ``output_load``, which already drives the enable of the output flops' clock gate. That is a path from ``llr_ready`` of the kind that missed its clock-gating check on the accumulator gate (``runs/llr_part/cts_sram_clock.rst``), and the 150 ps estimate for W's selects leaves out the load they add to it.
     - note
     - W's select takes its own copy of ``output_load``, formed beside W from ``llr_ready``, ``llr_valid`` and the bin buffer's count, so the output gate's enable keeps its present load.
     - ``runs/llr_part/final_trial.rst``: ``llr_ready`` to ``W``'s selects has 115.8 ps of slack in the trial synthesis. ``runs/llr_part/final_route.rst``: on the trial route every setup miss started at ``llr_ready`` (-33.4 ps at SS), since repair put a BUFx12f at the port for the window's selects. With the port buffered at its pin, the selects behind a buffer of their own and the enable's gates copied (``eco/final/llr_ready.tcl``), the enable path has 65.0 ps of slack after routing and setup is met (+15.8 ps in the flow's report). Routed final revision: setup is met by 17.6 ps at SS in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way) (``runs/peniche_llr/final_edge.rst`` for the rebuild from the clock tree).
   * - D11
     - The document says that a third Karatsuba level saves no more. Counted the same way it gives 864 AND2 and 1,660 XOR2 (2,524 gates against 2,704), about 11 um2 less by ASAP7 cell areas (XOR2xp5 0.131 um2, AND2x2 0.087 um2), at one more XOR level. The sums of R's halves (40 XOR2 in each 32-output half) are equal in both halves and are counted twice.
     - note
     - Two levels stay, because the third adds one XOR level (about 45 ps) to the deepest path to save about 11 um2, and the document gives this reason. The sums of R are formed once, which saves 40 gates.
     - ``runs/llr_part/final_trial.rst``: the two-level array maps to 2,914 cells (386.7 um2) and a three-level one to 3,627 cells (436.2 um2). Routed final revision: the routed final partition synthesizes to 32,590 cells, within the corrected plan of 33,100, in the final partition's sign-off (``signoff run signoff/llr_part_final.toml --record`` in the patched copy of commit bca801e, SIGNOFF PASS; the run of c5b2f34 passed the same way).
   * - D12
     - The start value is the first ``d`` output bits of a register that shifts toward bit 0. A vendor register that shifts the other way outputs its state in reverse order, and a Galois register outputs a triangular mix of its state. With either, the row enters the start value through a fixed linear map that no value of ``KEY_SEED`` can express.
     - note
     - This stays open until the vendor's scheme is known. The Galois form is cheap to add, because its bit ``n`` is bit ``d-1`` of x^n s mod p for a state ``s``. The jump then takes one more product (``U`` times ``s``, 33 cycles, 264 in all) and the fill takes bit ``d-1`` of the accumulator through the existing degree select. A reversed register needs the ``d`` low bits of the start value reversed.
     - Nothing until the scheme is known. If the Galois form is adopted, the model's tests check it against a plain Galois register. Routed final revision: nothing to run until the scheme is known.
   * - B1
     - The pin order puts the ``seq3`` pins at the west end of the south edge and ``u_part3`` at the east end, and the ``fb0`` pins east of the middle with ``u_part0`` at the west end: about 300 um of strip wire each. The partition's budgets left the strip 150 ps on every south pin. On the routed base top the wire from the ``seq3`` pins reached ``u_part3`` 201 ps after the port, 51 ps over, and flat timing failed by 19.7 ps at the clock-gate enable behind ``seq_valid`` while both levels passed their own sign-off (the partition's view does not carry the slew that the wire leaves at its pin).
     - serious
     - The sequencer and feedback interfaces leave the strip 200 ps (partition budgets 555 ps in, 680 ps out); the LLR interface keeps 150 ps, since its pins stand under their partitions and ``llr_ready`` feeds a clock-gate enable that does not close at 555 ps. The top's change orders add repeaters to any port-path hop over 150 um (``flow/scripts/eco_ports.tcl``).
     - the partition's sign-off at the new budgets with the boundary slew (``signoff/llr_part.toml``, SIGNOFF PASS, setup +8.7 ps, in ``make signoff`` at commits 789ffeb and 9116912), ``scripts/checks/boundary_slew.sh`` (every partition input pin within its boundary slew at SS on both revisions; it failed 70 feedback pins on release 1.0), and ``scripts/checks/flat_timing.sh``: in the run of 3ad23d1 (release 1.1) both revisions meet flat timing at every corner and mode, with every register clocked: the base setup +13.8 ps at SS (``seq3_valid`` into ``u_part3``) and hold +3.2 ps at FF, the final revision setup +1.3 ps at SS (``rb_ready`` into the rebuild FIFO; ``fb0_ok``, -14.2 ps in the run of 9116912, is no longer among the 20 worst boundary paths, all of which have 12.6 ps and more on the models, after the top's path round routed its two hops, ``net1502`` and ``port_repeater_net12711``, again on M6 and M7) and hold +3.7 ps at FF; all four configurations give SIGNOFF PASS (``runs/peniche_llr/flat_models.rst``, section "The run of 3ad23d1").
