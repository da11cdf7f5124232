Design review
=============

The plan of Peniche-LLR was reviewed against the specification by working concrete cases through it, and every case that failed is kept below with its severity, the fix as now specified (or the reason for none) and the run that covers it. Rows R1 to R12 came from that review, and rows S1 to S6 from a second reading of the plan.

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
     - Not run yet, because the de-randomizer's RTL is not written. The base it is added to is measured in ``runs/llr_part/synth_count_lanes.rst`` (26,921 cells).
   * - R7
     - The partition row draws about 3.3 W/mm2. Scaling a case of 1.3% drop at 1.6 W/mm2 with bumps 50 um apart gives 2.5% or more at the top, against a top share of 1.4%.
     - serious
     - The limit is shared as 0.5% in the partition and 1.5% at the top in the locked limits. Bumps stand at most 40 um apart per rail over the partitions, with wide M8 and M9 straps and a dense partition grid.
     - Not run yet: ``signoff run`` ir at both levels. The top's bump sources exist (``signoff/peniche_llr.bumps.toml``, 40 um per rail).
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
     - Not run yet: ``signoff run`` timing in the ``shift`` mode. The early sign-off at placement only checks that the shift SDC constrains every input.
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
     - ``runs/peniche_llr/place.rst`` (the far ready outputs still fail by up to 29.8 ps at placement, ``runs/peniche_llr/outline.rst``). Not run yet: ``signoff run`` timing at both levels after the tree.
   * - S6
     - The skew between the ``clk`` and ``aclk`` ports was unbounded and missing from sign-off, so a path between the clocks could fail hold at chip level with only 8 ps of uncertainty allowed for.
     - serious
     - A port-to-port skew allowance of 20 ps is specified for chip integration, and the SDC adds it to the setup and hold uncertainty between ``clk`` and ``aclk``.
     - ``constraints/peniche_llr.func.sdc`` carries the 20 ps. Not run yet: ``signoff run`` timing in ``func`` at SS and FF after the tree.
