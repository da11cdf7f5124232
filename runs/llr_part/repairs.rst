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

.. list-table:: base partition, second and third runs
   :header-rows: 1

   * - item
     - before the round (sign-off of the second run)
     - after the round and the full route (sign-off of the third run, b26e5f9)
   * - setup at SS
     - +7.3 ps
     - +6.52 ps (output ``fb_ready``; registers +17.3 ps)
   * - hold at FF
     - -0.58 ps
     - +6.0 ps (SS +15.0 ps, TT +12.3 ps)
   * - worst slew at FF
     - 320.8 ps
     - 301.9 ps (``_46172_/B``)
   * - utilization
     - 48.9% (flow), 27,981 synthesized cells
     - 48.95% (``scripts/checks/targets.sh``, below the 49% floor: the listed row)
   * - router violations
     - 0
     - 0 (35,392 signal nets routed again in 47 minutes)
   * - other checks
     - 26 pass (bench with the new cases, coverage 99.43% / 99.28%, mutants 28 of 30 and 19 of 20, gatesim, equiv, DRC, LVS, IR 0.18%, 58.7 mW)
     - all 28 pass, ``--release`` 29; IR 0.182% / 0.176%, 58.68 mW, port skew 29.7 ps at SS, shift setup +5.60 ns on all 22,568 endpoints

The third run
-------------

The third run, ``make signoff NUM_THREADS=8`` of commit b26e5f9 from an empty ``build/`` (05:11 to 12:11 on 2026-12-28, exit code 2), built all four levels. Its round on the routed base partition split ``net1216`` behind a new ``BUFx12f`` with its driver on SLVT, added one hold buffer (hold -0.2 ps on the routed wires), and routed every signal net again without violations. The base partition then passed sign-off (above). The other levels failed:

.. code-block:: text

   peniche_llr       FAIL slack   setup/func/SS: -0.011362 ns, rb_ready to u_rs.rebuild_busy$_SDFFE_PN0P_/D
   llr_part_final    FAIL slack   setup/func/SS: -0.015503 ns, seq_valid to u_seq_in.u_beat_gate.u_icg/ENA; 17 of 11822 endpoints
                     FAIL goals   final_utilization_pct/max: 57.324 (at most 57)
   own checks        reset_x: peniche_llr does not compile in Icarus (axi_slave.sv: "assignment requires an explicit cast")
                     flat_timing: base SS setup -9.7 ps (rb_ready); final SS setup -88.6 ps (u_rs.u_rebuild.capture_index)

The final top was routed on the failing final partition's views and not signed off. Its finishing stage ended at -88.6 ps at SS on 329 endpoints, all from ``u_rs.u_rebuild.capture_index`` into the rebuild FIFO and ``rb_data``: the rebuild sums are formed in the north strip and travel about 200 um down the east channel to the registers held beside the ``rb_*`` ports, and the capture clock (rebuild gated group) stood 78 ps before the launch clock. Its placement read -100.0 ps on those paths against the base top's -28.0 ps on the same RTL.

Each failure was traced to its cause and repaired by a change that reruns only the stages it touches, so the next run resumed on the third run's databases (content stamps, ``build/`` kept):

- The AXI slave's next state after an accept is cast to its state type (ca69af1). Icarus then compiles the top, and the four-state reset check passes (28 control outputs known in 1,033 sampled cycles). The synthesized top netlist is byte-identical, so no layout stage reran.
- The top's path round (d634ff0, ``flow/peniche_llr/eco_paths.tcl``) moves a repeater on a path under its margin that stands over 10 um outside the box of its input's driver and its output's loads to the box's nearest point (unless that lies over a macro), and swaps the registers that end those paths to SLVT. On ``rb_ready`` to ``u_rs.rebuild_busy`` it moved ``wire8048`` 26.2 um up the channel between ``u_part2`` and ``u_part3`` to its load and swapped the register: the base top's finishing stage read +10.8 ps at SS and hold +8.9 ps at FF.
- The final partition's change orders (9a6170b, ``eco/final/part_eco.tcl``, ``eco/final/flow.patch``): the finishing stage reads the SDC before the parasitics, so ``at_mean_arrival`` took its port reference register on unrouted clocks, 21.1 ps before the SS mean and 13.1 ps before the FF mean of the routed tree; sign-off takes the register nearest each corner's mean. The SDC is read again on the routed parasitics (the reference then stood within 0.2 ps of both means), and hold buffers that leave every hold path through them at least 10 ps at SS and FF are removed: 1,196 of 6,425 (87.2 um2). The partition was routed again (39,543 nets, 53 minutes): setup +5.7 ps at SS, hold +4.8 ps at FF, 56.4% of the free core, in the flow's report.
- The final top's tree stage sets the rebuild gated group 50 ps after the others (417cc79). In a trial of the tree and global route stages on the third run's final placement, the ``capture_index`` paths went from -84.1 to -53.4 ps at global route. This does not close them.

Sign-off of the repaired stages
-------------------------------

All four levels were signed off again at commit 417cc79 on those databases (the base partition and the final partition unchanged from their stages above):

.. code-block:: text

   llr_part           --record SIGNOFF PASS, 28 checks: setup +6.52 ps, hold +6.01 ps   --release PASS, 29 checks
   peniche_llr        --record SIGNOFF PASS, 30 checks: setup +9.59 ps, hold +8.90 ps   --release PASS, 31 checks
   llr_part_final     --record SIGNOFF PASS, 28 checks: setup +5.39 ps, hold +4.84 ps,
                      utilization 56.424%                                               --release PASS, 29 checks
   peniche_llr_final  --record SIGNOFF FAIL, 29 checks pass, clocks fails (listed): setup +7.50 ps, hold +7.62 ps,
                      port skew 45.5 / 48.9 / 52.1 ps at SS / TT / FF at u_rs.u_rebuild.fifo[226]

The base top's first sign-off of commit d634ff0 passed every check but ``levels``, which found the partition's release report older than the AXI slave's cast (``changed since: rtl/top/axi_slave.sv``); the partition was signed off again and the top after it. The own checks pass on both revisions but for the listed base utilization (48.95%).

The final top was built again on the final partition of 9a6170b with the rebuild gated group 50 ps late (417cc79). Its placement read -38.5 ps and its global route -158.5 ps at SS (port paths into the partitions and ``rb_ready`` into the rebuild state), its first round of change orders -60.6 ps, and its path round moved ``wire8140`` and ``wire8068`` 24.0 and 23.1 um into their nets' boxes and routed 16 nets on M6 and M7: the finishing stage read setup +7.5 ps at SS and hold +7.6 ps at FF, and flat timing +7.5 ps and +6.1 ps. The offset puts the rebuild FIFO's registers, which lie on ``rb_ready``'s port paths, outside the port-register skew limit (the flow's reading: 45.5 ps at SS, 52.1 ps at FF, at ``u_rs.u_rebuild.fifo[226]``, against 44.4 ps).

A mistake in running these steps: two makes (``final-own-checks`` and ``final-signoff-top``) were started side by side after a commit that changed ``runs/signoff.csv``, which the patched copy holds. Both rebuilt the copy at once, so ``rtl.patch`` was applied twice (the second time reversed), and both went on to synthesize and lay out the final partition again from the base RTL in the same folder. They were stopped at its global route stage. The final partition's ``route.odb``, ``final.odb``, GDS and views, and the final top's databases, were not reached; the final partition's synthesis, floorplan, placement and tree databases in ``build/final/llr_part`` were overwritten, and the final top's ``synth.v`` with the base's netlist. A first sign-off of the final top, started on the overwritten ``synth.v``, failed ``gatesim`` and ``equiv`` against it and was stopped. The copy and both netlists were made again (each netlist byte-identical to the one its layout was built from), and the final top's sign-off and own checks were run by their make recipes' commands. A later ``make`` redoes the final partition from its floorplan, since those stamps no longer match.

The split of the rebuild offset
-------------------------------

The port-register skew of the final top comes from the rebuild gated group's 50 ps: the FIFO and ``rb_data`` registers, 338 of the top's 503 port registers on ``clk``, stood 45.5 to 52.1 ps from the mean of all 1,176 register clock pins. At FF the gated tree, whose wires run the height of the die, is slower against the rest than at SS, so a smaller offset on the gated group alone would still leave FF near the limit: moving the gated group's registers on the routed final top of 417cc79 25 ps earlier at SS and 15 ps at FF (an estimate on its clock arrivals, not a run) gives 42.9 ps at FF.

Commit 4fe8de8 splits the offset between the two ends of the ``capture_index`` paths. The tree stage gives ``u_rs.u_rebuild.capture_index`` a root of its own on the ``clk`` net, as it does each region, and the balance sets that root 30 ps before the other groups and the gated group 25 ps after them. In a trial of the tree and global route stages (4 threads) on the final top's placement in the build of 417cc79, read on global-route parasitics by the same script as the routed database of 417cc79:

.. code-block:: text

                                  417cc79 (gated group +50 ps)   4fe8de8 (capture_index -30, gated group +25 ps)
   capture_index paths, SS        -30.8 ps                       +18.9 ps
   port registers from the mean   SS +48.5 / -36.0 ps            SS +23.2 / -25.6 ps
                                  FF +43.2 / -30.9 ps            FF +28.5 / -21.2 ps
   flow report after repair       SS -158.5 ps, TNS -29.8 ns     SS -107.1 ps, TNS -8.1 ns

The worst paths at global route are then the port paths into ``u_part0`` and ``u_part3``, as they were on 417cc79 before its route and change orders closed them. The groups' balance itself came out 60 ps later than on 417cc79 (the slowest group, the gated tree, stood at 431.6 ps against 370.8 ps before any group delay), and the top's registers 25 ps after the partitions' (490.7 against 466.0 ps at SS on placement parasitics).

The trial went on through the route and the finishing stage (4 threads). The first round of change orders read -11.9 ps at SS on three ``capture_index`` paths (-60.6 ps on 417cc79); the path round swapped five end registers to SLVT, moved three repeaters into their nets' boxes and routed seven nets on M6 and M7, and the finishing stage read setup +10.4 ps at SS and hold +8.7 ps at FF. ``signoff run --only slack,clocks,electrical`` on that database, with the final partition of the build of 417cc79:

.. code-block:: text

   slack        PASS  setup +8.9 ps, hold +8.7 ps
   electrical   PASS
   clocks       port-register skew 25.8 / 29.0 / 31.5 ps at SS / TT / FF against 44.4 ps (fifo[63], fifo[226]);
                fails only on its pending row: "nothing fails under the pending row peniche_llr_final:clocks: remove the row"

The row ``peniche_llr_final:clocks`` is therefore removed from ``signoff/pending``.

A second partial run on the same database, ``--only placement,routing,antenna,equiv,structure,power,ir``, passed ``equiv``, ``structure``, ``placement``, ``power``, ``routing`` and ``ir`` (``antenna`` not applicable in the kit). The trial has no GDS, so ``drc`` and ``lvs`` were not run on it, nor were the function checks, ``gatesim`` or the own checks.

The run of 67556d4
------------------

``make signoff NUM_THREADS=8`` of commit 67556d4 from an empty ``build/`` started at 01:33 on 2026-12-29. It was stopped at 03:30 by the end of the working session, when the base partition had passed ``--record`` and the base top and the final partition were in their stages; the run was resumed at 03:37 on the same commit and the same ``build/`` (content stamps: the interrupted stages ran again from their inputs) and ended at 08:12 with exit code 2. The base partition's sign-off ran again on resuming and gave the same figures. Two earlier clean starts, of 961f25b and of 4fe8de8, were stopped by hand within their first hour, for the tree-stage change of 4fe8de8 and for the pending row that 67556d4 removes.

.. code-block:: text

   llr_part           --record SIGNOFF PASS, 28 checks: setup +8.61 ps, hold +4.96 ps, 58.70 mW   --release PASS, 29 checks (run beside)
                      flow report: SS +2.1 ps, FF hold +5.0 ps, utilization 48.9%
   peniche_llr        --record SIGNOFF FAIL on slack alone (29 checks pass): setup -1.9 ps at SS
                      (u_rs.u_rebuild.q_coef[6] into u_rs.u_rebuild.fifo[243]), hold +8.0 ps
                      flow report: SS -1.9 ps on 2 endpoints, FF hold +8.0 ps
   llr_part_final     --record SIGNOFF PASS, 28 checks: setup +5.47 ps, hold +6.18 ps, 59.24 mW,
                      utilization 56.23%; flow report: SS +4.5 ps, FF hold +6.2 ps
   peniche_llr_final  --record SIGNOFF FAIL on slack alone (29 checks pass): setup -75.8 ps at SS on 262
                      endpoints (u_rs.u_rebuild.capture_index into the rebuild FIFO), hold +8.7 ps
   own checks, base   reset, scan shift (20 chains), merge latency (5 cycles), boundary slew (49.6 ps) pass;
                      flat timing fails (SS setup -1.9 ps, the base top's path above; FF hold +5.6 ps);
                      targets fail on the listed utilization (48.92%)
   own checks, final  flat timing fails (SS setup -75.8 ps, capture_index into fifo[194])

No release comes from this run.

The base top: the path round (third round of ``flow/peniche_llr/eco.tcl``) took setup from -17.4 to -1.9 ps, and nothing timed its routed result before the finishing report. Commit b0ab02a adds a last step to the change orders: the path round's result is extracted, and where setup is under the 5 ps margin the cells of those paths and of the port paths are swapped to SLVT, with hold judged anew. Run alone on this run's routed base top (``final.odb``, its extraction, the step's own text with the procedures of ``eco.tcl``; 4 threads), it swapped 41 cells, none refused for hold, and the report read setup +8.3 ps at SS with hold unchanged (+8.0 ps at FF). That is a trial on the finished database, not a sign-off.

The final top: the clock relation that 4fe8de8 sets holds on the routed database. Without derates, read on its final extraction (a script of its own), ``u_rs.u_rebuild.capture_index`` is clocked at 392.2 ps at SS and the 271 rebuild FIFO registers at 421.8 to 464.5 ps (mean 444.9 ps); on the trial's database of 417cc79 they stood at 399.2 ps and 414.1 to 465.3 ps. The miss lies in the data path: from ``capture_index`` to ``fifo[194]`` it takes 925 ps at SS with every cell on it already SLVT, through the index's select fan-out, the XOR sums, and a chain of repeaters down the east channel of which one hop (``wire7879``, 35.5 fF) takes 99 ps. The report's path reads the launch at 416.6 ps and the capture at 402.8 ps because it carries the timing derates. Placement read -102.1 ps, global route -209.0 ps, the first round of change orders -196.2 ps, and the path round (200 paths, 102 nets to M6 and M7, nine repeaters moved) ended at -75.8 ps. In the trial on the placement of 417cc79 the same paths read +18.9 ps at global route. This top was placed on the final partition of this run, whose views differ from those of 417cc79. In the two placed databases the registers of these paths stand at the same places (``capture_index`` 2.8 um apart, the FIFO and ``rb_data`` registers identical, the syndrome registers within 3 um), so the difference lies in the logic and repeaters between them. Timed on each routed database (a script of its own, SS), the path from ``capture_index`` to ``fifo[194]`` takes 817.1 ps of data delay on the final top of 417cc79 and 925.1 ps on this one. The first part, from ``capture_index``'s output through the buffering of its select fan-out to the first NOR of the sums, takes 251 ps here against 114 ps there: here ``_14042_`` is an ``INVx13`` behind a ``BUFx16f`` repeater and takes 84.6 ps, then a ``BUFx24`` 43.6 ps, where on 417cc79 an ``INVx4`` took 9.7 ps. Why repair built that fan-out so differently on this placement has not yet been traced, it is the next item of work on the final top, and a clean run of the repaired commit follows it.

The run of 9bf7672
------------------

Both tops of 67556d4 missed setup through the coefficient select of the rebuild engine: ``capture_index`` chose between the coefficients of die a and die b, and each selected bit drove 64 gates of the multipliers on the way to the rebuild FIFO. The buffering that repair builds for that fan-out differed from one placement to the next (251 ps against 114 ps on 417cc79). Commit 9bf7672 registers the selected coefficients (``p_coef``, ``q_coef``), loaded a cycle ahead with the condition that sets ``capture_index``, so the multipliers start from flops and the select is off these paths. The beats do not change: the top's bench passes on both revisions, and the top's coverage and mutants pass with the three survivors already listed in the specification. The final revision's tree setting gives the coefficient registers ``capture_index``'s early root. The databases of 67556d4 were lost with the machine, so why repair built the select's fan-out differently was not traced further.

``make signoff NUM_THREADS=8`` of 9bf7672 started from an empty ``build/`` at 15:08 on 2026-12-29. At the end of the working session (about 20:30) it had finished three levels:

.. code-block:: text

   llr_part           --record SIGNOFF PASS, 28 checks: setup +8.61 ps, hold +4.96 ps, 58.70 mW   --release PASS, 29 checks
                      flow report: SS +2.1 ps, FF hold +5.0 ps (the tree stage wrote the database of 67556d4's run)
   peniche_llr        --record SIGNOFF PASS, 30 checks: setup +5.15 ps, hold +9.01 ps, 279.23 mW
                      flow report: first round -19.5 ps, second -11.1 ps, path round -19.9 ps, last step +5.2 ps
   llr_part_final     --record SIGNOFF PASS, 28 checks: setup +5.47 ps, hold +6.18 ps, 59.24 mW
   own checks, base   reset, scan shift (20 chains), merge latency (5 cycles), boundary slew (53.5 ps) pass;
                      flat timing passes (SS setup +5.2 ps, u_rs.head_first into u_rs.status[5]; FF hold +5.6 ps);
                      targets fail on the listed utilization (48.92%)
   peniche_llr_final  placement -74.4 ps, tree stage -2.5 ps, global route -907.3 ps; stopped in the route

The base top: the rebuild paths are no longer among its worst. Its path round made setup worse (-11.1 to -19.9 ps, on ``u_rs.head_first`` into ``u_rs.status[5]``, after five nets went to M6 and M7), and the last step of b0ab02a, timed on the path round's extraction, swapped 21 cells to SLVT with none refused for hold and ended at +5.2 ps, which sign-off read as +5.15 ps.

The final top: at placement the rebuild FIFO paths are not among the 20 worst, and the worst path is ``u_rs.u_rebuild.two_dies_q`` into the credit count (-74.4 ps, three crossings between the north strip and the credit count by ``rb_ready``), which the tree stage's repair took to -2.5 ps. The global route then read -487.5 ps before repair and -907.3 ps after it, at SS and at FF (-452.2 ps), on ``u_rs.x_data`` into the Q bank's contribution registers. Those registers stand in the strip at the east edge of the die: the net from ``x_data[34]`` (``_01305_``, 35 um between its pins) has guides over 118 by 181 um and 102.6 fF, with no overflow reported. Both of that net's pins stand in the strip between ``u_part3`` (east edge at 457.8 um) and the die's east edge (467.7 um), 34 um apart, yet its guides run north on M5 past the partition's top, west on M6, and back east along the south strip at y = 22 um: the route goes around ``u_part3``. The database holds no routing obstruction there, so the strip's vertical tracks were taken by other nets when this one was routed. The strip carries about the same vertical load on both tops: at y = 60 um, 195 vertical guides on M3, M5 and M7 in the final top and 198 in the base (a script of its own on each ``global_route.odb``). This is the same kind of detour beside the rebuild engine's inputs that ended the run of 5ab1520 at -960 ps (``runs/peniche_llr/flat_models.rst``). Before that repair the worst path was ``u_rs.u_rebuild.q_coef[6]`` into ``rb_data[56]`` (-487.5 ps): its logic, from the coefficient register through the multiplier's XOR sums, ends 481 ps after the launch edge, and then one repeater hop down the east strip (``wire7545``, behind an 83.2 fF net) takes 632 ps. So the coefficient registers shortened the logic as intended, and the routes in that strip now decide the final top. The final partition's abstract blocks no more of the channel than the base's (its obstructions run from 0.853 to 106.812 um against 0.469 to 106.812 um). A map of the router's usage, from a fresh global route on the same database, shows the strip east of ``u_part3`` at 55 to 80% on average and up to 100% in single cells, about as on the base top, which kept its routes short. The cause of the detours is not yet traced, and no sign-off of the final top comes from this run.

The base partition's tree stage does not repeat
-----------------------------------------------

The clean runs of b26e5f9, 4fe8de8, 67556d4 and b0ab02a (and later 9bf7672, which took the course of 67556d4) built the base partition from the same inputs on 8 threads: their synthesis, floorplan, global placement and placement databases are byte-identical, and so are the tree stage's stamps (inputs and thread count). The tree stage's databases are not: the runs of 4fe8de8 and 67556d4 wrote one database, those of b26e5f9 and b0ab02a two others, and every stage reported the same setup slack at the tree stage (-3.5 ps). From there the runs fall into two courses: global route -8.3 ps against -1.4 ps, and a finished partition with setup +2.1 ps (runs of 4fe8de8 and 67556d4) or +8.9 ps (runs of b26e5f9 and b0ab02a) at SS in the flow's report. Both courses pass sign-off (+8.61 ps and +6.52 ps). The tree stage of this level is therefore not repeatable at a fixed thread count, and a stage after it can differ between two clean runs of the same scripts; the cause inside the stage (tree building or its hold repair) has not been traced. The base top and the final partition are built on it, so their results in a run depend on which course the partition took.
