Partition runs of the repaired RTL
=================================

The RTL repairs after the freeze (``doc/spec.rst``, RTL freeze) change both levels, so both revisions are laid out again with ``make signoff NUM_THREADS=8`` from an empty ``build/``. This record covers the partition's part of those runs: two faults of the flow that the repaired netlist exposed, and the round on the routed wires that followed.

The outline followed the netlist
--------------------------------

The first run (commit 5ecf2b1, started at 23:26 on 2026-12-27) synthesized the base partition to 27,981 cells (22,871 logic, 5,110 flops), 1,353 more than release 1.1's 26,628, mostly the 24-bit pass accumulators and the wider adders of ``count_store``. The floorplan took the core width from the netlist's area at the 51% target, so the core came out 107.892 um wide instead of the frozen 105.732 um:

.. code-block:: text

   floorplan: macros 6823 um2, core 107.892 x 156.060 um, planned utilization 51.0%

The routed partition's sign-off then passed every check but ``goals``, on the locked die area:

.. code-block:: text

   FAIL  goals  die_area_um2: 17412 (at most 17071)

and the top, whose width follows the partition's, came out 476.334 um wide against 467.694 um. The run was stopped at 00:50. Commit b256f38 takes the core width from ``frozen_core_width`` in ``flow/llr_part/setup.tcl`` and reports the area-based width beside it:

.. code-block:: text

   floorplan: the area at 51% gives a core 107.841 um wide; the frozen outline's is 105.732 um
   floorplan: macros 6823 um2, core 105.732 x 156.060 um, planned utilization 52.7%

In the first run's sign-off the shift mode, with the ICG test enables held at 0 by the shift SDC, timed all 22,568 endpoints: setup +5.63 ns at SS and the same hold as ``func``.

Slew and hold on the routed wires
---------------------------------

The second run (commit b256f38, started at 00:50; the working copy was moved to 3259282, which changes the testbench, its final-revision patch and documents only, before its first sign-off run) routed the base partition at the frozen outline to 48.9% utilization. Its finishing stage read setup +0.7 ps at SS and hold -0.6 ps at FF, and sign-off failed two items, with the other 26 checks passing:

.. code-block:: text

   FAIL  electrical  slew/func/FF: 7 pins over; worst _47555_/A1 0.3208 ns (at most 0.32)
   FAIL  slack       hold/func/FF: -0.000583 ns, u_count_store.pin_data[217]$_SDFF_PP0_/QN to
                     u_count_store.pin_data[146]$_SDFF_PP0_/SI; 1 of 10988 endpoints miss

The seven pins are loads of ``net1216``, 71 loads behind a ``BUFx10`` (320.8 ps at FF, 305.3 ps at SS). The hold path is a scan hop between two pin-data registers of ``count_store`` whose capture leaf (``clkbuf_leaf_9_u_count_store.pin_data_clock``, 41.7 ps at FF) stands 37 ps after the launch leaf once routed. Both are repaired at global route on estimated wires, and neither shows there.

Commit c8842cd ends the partition's change orders (``flow/llr_part/eco.tcl``) with a round on the routed extraction. The driver of a net with a load pin over 95% of the 320 ps slew limit takes its SLVT twin, a net still over it puts its far half of loads behind a ``BUFx12f`` at their centroid, and endpoints under 3 ps of hold get hold buffers. The changed cells are placed among the fixed ones, and their nets and their neighbours' are routed again, with the DRT-1231 retries of the top's path round. On the second run's routed partition:

.. code-block:: text

   eco: 1 nets over 304 ps of slew on the routed wires
   eco: net1216: driver place1216 to SLVT
   eco: net1216 split, 36 of 71 loads behind slew_split8346 at (54.4, 42.8)
   eco: hold on the routed wires -0.6 ps
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 199 nets to route again
   [ERROR DRT-1231] Pin u_lane_path.fifo_bins\[756\]$_DFF_P_/SI does not have access point
   eco: detailed route stopped with DRT-1231 on u_lane_path.fifo_bins\[756\]$_DFF_P_/SI (try 1); 44 nets around it lose their wires

The first detailed route of the round stopped after about 30 minutes on eight threads, against about 60 minutes for the partition's whole route. The retry, with the wires of the 44 nets around that pin taken off, ran all 64 iterations and ended with 394 violations left from its third iteration on (metal spacing on M1 to M3, 114, 235 and 25, and five shorts), spread over the whole partition and many of them between a clock net and a supply rail. Timing after the round was met (setup +1.1 ps at SS, hold +3.9 ps at FF, flow report), but the database is not clean.

Commit d785469 therefore takes every signal wire off after the round's cells are placed, and the whole partition is routed again on its global routes (the changed nets' routes from the incremental global route). A trial of it on the second run's ``route.odb`` started at 03:46 (the run was stopped at 04:20 to give it the machine). It made the same changes and took the wires off 35,291 signal nets; its full detailed route was 60% through its first iteration (7,465 violations) at 04:47, and the trial did not complete, so no result of commit d785469 is recorded.

.. list-table:: base partition, second run
   :header-rows: 1

   * - item
     - before the round (sign-off of the second run)
     - after the round
   * - setup at SS
     - +7.3 ps
     - not yet measured
   * - hold at FF
     - -0.58 ps
     - not yet measured
   * - worst slew at FF
     - 320.8 ps
     - not yet measured
   * - utilization
     - 48.9% (flow), 27,981 synthesized cells
     - 48.9% (flow)
   * - router violations
     - 0
     - 394 (incremental route of the changed nets, c8842cd)
   * - other checks
     - 26 pass (bench with the new cases, coverage 99.43% / 99.28%, mutants 28 of 30 and 19 of 20, gatesim, equiv, DRC, LVS, IR 0.18%, 58.7 mW)
     -

Not run yet
-----------

The base top, the final partition and the final top of the repaired RTL have no routed database yet, and neither revision has flat timing or the own checks on it. In the second run the base top reached its global route twice, on the partition views of each finishing stage, and the final partition its global route, before they were stopped. On the views of c8842cd the base top's global route read setup -130.1 ps at SS on 426 endpoints (``fb0_data[47]`` into ``u_part0``, then ``u_rs.u_rebuild.capture_index`` into ``rb_data[42]``) and hold +6.3 ps at FF, before its change orders; the run of 9116912 read -92.2 ps there. The next run is a ``make signoff NUM_THREADS=8`` of the last commit from an empty ``build/``, in which each partition is routed twice (the route stage and the round's full route, about an hour each on eight threads).
