Clock tree: where the SRAM clocks join it
=========================================

The tree stage (``flow/scripts/cts.tcl``) takes the nine SRAM clock pins off the clock net before ``clock_tree_synthesis``, so that the tree builder makes no macro tree of its own, and hangs them on the register tree afterwards. The two runs below differ only in where they are hung. Both start from the same ``place.odb`` (setup WNS +2.7 ps at SS with ideal clocks), estimate clock wires on M5, and repair with 10 ps of setup and hold margin at both corners.

The first attempt stopped in the tree builder with ``CTS-0118 No phyiscal master cell found for dummy cell CKINVDCx10_ASAP7_75t_L``. The dummy loads only balance small clusters, so the tree is now built with ``-dont_use_dummy_load``.

Run 1: each SRAM on the nearest leaf
------------------------------------

Each SRAM pin got a BUFx4 beside the nearest ungated leaf buffer, fed from that buffer's input. The SRAMs were then clocked 40 to 80 ps after the registers that drive them, because the buffer drove the 25 fF pin over up to 45 um of wire::

     12   29.1   56.4   48.0  317.8 ^ clkbuf_2_3_0_clk_regs/Y (BUFx8_ASAP7_75t_L)
      1   25.4   85.5   91.2  408.9 ^ sram_clock_buffer_0/Y (BUFx4_ASAP7_75t_L)
                 64.3    2.6  411.6 ^ u_count_store.u_counts.u_macro/clk (fakeram7_64x256)

The launching flop (``u_count_store.pin_data[52]``) saw its clock at 289 ps, so the hold check at the SRAM input started at -90 ps at SS, and the slew at the plane 3 clock pin reached 89 ps at FF, above the 60 ps that sign-off allows at TT.

Run 2: an SRAM clock branch
---------------------------

The SRAMs now get a branch of their own: a BUFx16f at the centroid of their clock pins drives a BUFx12 just outside each macro's halo, level with its clock pin. The branch is fed two stages above the top of the register tree (``delaynet_25_clk``), which is about the branch's own delay, so the SRAMs are clocked with the registers. ``flow/llr_part/clock.tcl`` holds the cells and the feed depth.

.. list-table::
   :header-rows: 1

   * - after CTS and repair
     - run 1 (leaf)
     - run 2 (branch)
   * - hold WNS before repair (ps)
     - -90.3
     - -48.5
   * - endpoints with hold violations
     - 2,827
     - 2,527
   * - hold buffers inserted
     - 6,619
     - 4,473
   * - setup WNS / TNS at SS (ps)
     - -7.2 / -7.2
     - -7.5 / -7.5
   * - hold WNS (ps)
     - +8.2
     - +8.2
   * - utilization
     - 47.6%
     - 46.0%
   * - stage runtime
     - 4 min 38 s
     - 1 min 50 s

A count on ``global_route.odb`` of run 2 sorts its 5,048 hold buffers by the pin that each chain ends on: 2,913 end on a scan input (SI), 1,336 on SRAM inputs, 687 on flop D pins and 112 elsewhere. The scan chains are stitched by location, so neighbouring flops on different clock leaves (gated and free branches differ by up to 60 ps) need hold buffers between them. Stitching each chain along the clock leaves would remove most of that group.

The one setup miss left is a clock-gating check, ``llr_ready`` to ``u_lane_path.u_accumulator_gate.u_icg/ENA``. The gate is clocked at the top of its own subtree, 170 ps before the mean register arrival from which the port budget of 505 ps counts::

                       505.0  861.6 ^ input external delay
      1    9.6   73.2   28.6  991.6 ^ _45587_/Y (NAND2x2_ASAP7_75t_SL)
                              1000.6   data arrival time
                 16.4    1.1 1074.5 ^ u_lane_path.u_accumulator_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                       -54.3  993.2   library setup time
                               -7.5   slack (VIOLATED)
