Partition budgets and port-path repeaters
========================================

Flat timing failed on both revisions while every level passed its own sign-off (``closure.rst``, ``final_top.rst``). The worst paths ran from a south-edge port through the strip into a partition: ``seq3_valid`` into the enable of ``u_part3/u_seq_in.u_sideband_gate`` (base, -19.7 ps at SS) and ``fb0_valid`` into the enable of ``u_part0/u_retry_ctl.u_feedback_gate`` (final, -40.3 ps). Both cross about 300 um of strip: the pin order puts the ``seq3`` pins at the west end of the south edge and ``u_part3`` at the east end, and the ``fb0`` pins east of the middle with ``u_part0`` at the west end. The partition's budgets left the strip 150 ps on every south pin (505 ps in, 630 ps out for the ready outputs), and the routed base top took 201 ps from the ``seq3`` pins to ``u_part3``'s pin.

This record covers the change at that cause, made in the partition's constraints, and the top's change orders on its port paths.

Partition budgets
-----------------

The partition alone (an OpenSTA session on the routed netlist and SPEF of the build of commit cc3854a with its functional SDC, at SS) had these slacks at 505 ps in and 630 ps out: ``seq_valid`` +54.5 ps (to the sideband gate's enable), ``fb_valid`` +32.4 ps (to the feedback gate's enable), ``llr_ready`` +16.5 ps, ``seq_ready`` +55.8 ps, ``fb_ready`` +80.4 ps. In flat timing the ``seq_valid`` path lost 50.7 ps to the top's longer wire, 16 ps to the later reference (the register nearest the mean of all registers, which the partitions' registers dominate) and about 10 ps to the slew at the pin, which the partition's scalar view does not carry.

.. list-table:: partition flow, SS (ps)
   :header-rows: 1

   * - budgets
     - clock tree setup WNS
     - global route setup WNS
     - worst path at global route
   * - 505 in, 550 and 630 out (build of cc3854a)
     - +13.2
     - -1.0
     - ``rst_n`` to ``u_lane_path``
   * - 555 in and 600 and 680 out on every south pin
     - -32.8
     - -37.2
     - ``llr_ready`` to the enable of ``u_lane_path.u_llr_gate`` (BUFx6f, OA21, BUFx6f, all SLVT already; the gate is clocked 188 ps before the reference)
   * - 555 in and 680 out for the sequencer and feedback interfaces, 505 in and 550 out for the LLR interface
     - +0.8
     - -7.3
     - ``seq_ready`` to its port

The second trial was stopped at detailed routing: ``llr_ready`` feeds a clock-gate enable that cannot meet 555 ps, and its pins stand under their partition, so the LLR interface keeps its 150 ps.

Port-path repeaters
-------------------

The top's setup repair takes buffers out of long wires (its buffer removal), so the routed final top had hops of up to 254 um on port paths: ``fb0_valid``'s last 254 um into ``u_part0`` had no repeater (323 ps of slew at the pin) and the scan-out port buffers, BUFx2 at the partitions' pins, drove 187 to 236 um to the north edge (338 ps of slew). ``flow/scripts/eco_ports.tcl`` walks every port path (a port and its chain of buffers to the first other cell, or a partition output through buffers to a port) and splits each single-load hop over a limit into equal parts with BUFx12f repeaters placed along an L route whose corner keeps them off the macros and partitions. It runs in the top's change orders (``flow/peniche_llr/eco.tcl``) before the electrical and hold repair.

Trials on the finishing stage of the final top of commit bca801e (old partition budgets), in a scratch copy:

.. list-table::
   :header-rows: 1

   * - hop limit
     - repeaters
     - flow SS setup WNS after routing
     - note
   * - none (the finishing stage as committed)
     - 0
     - -22.0
     - ``fb0_valid`` into ``u_part0``
   * - 100 um
     - 32
     - -72.6
     - one repeater's route corner fell on ``u_part3`` and legalizing moved it 52 um (``scan_in[19]`` into the rebuild FIFO); ``seq3_ready``'s hops of 128 and 144 um took 206 ps with a repeater each against 192 ps without
   * - 150 um, corners off the blocks
     - 11
     - -18.2
     - ``fb0_valid`` met; ``seq3_valid`` into ``u_part3`` (-18.2) and ``rb_ready`` into the rebuild output (-14.3) are left, the first for the partition budgets above

The limit is 150 um.

The run
-------

``make signoff NUM_THREADS=8`` on the scripts of commit f1c9e99, in a second working copy: the base partition's stages by ``make part-views`` from 15:03, then the rest as one make from 16:05 to 18:33 (about 3.5 hours from the floorplan, with the base partition's synthesis taken from the earlier build, whose inputs had not changed).

.. list-table::
   :header-rows: 1

   * - level
     - flow SS setup / FF hold after the finishing stage (ps)
     - port-path repeaters
     - sign-off
   * - ``llr_part``
     - +16.4 / +5.0
     - 
     - SIGNOFF PASS, 28 checks: setup +9.9 ps, hold +5.0 ps at FF, port skew 36.9 ps, clock slew 41.2 ps, IR 0.20%
   * - ``peniche_llr``
     - +5.6 / +14.8 (global route -28.6, after 9 Vt swaps +5.2)
     - 9 (eight scan-out nets and one RS scan-enable hop)
     - SIGNOFF PASS, 30 checks: setup +11.0 ps, hold +7.6 ps at FF, port skew 30.6 ps, clock slew 48.9 ps, IR 0.86% and 1.09%
   * - ``llr_part_final``
     - 
     - 
     - SIGNOFF PASS, 28 checks: setup +13.3 ps, hold +4.9 ps at FF, 54.42% utilization, 32,590 cells
   * - ``peniche_llr_final``
     - +2.2 / +16.1 (global route -31.7)
     - 9 (one hop of 157 um had no place off the blocks and kept none)
     - SIGNOFF FAIL, 27 checks: hold -2.3 ps at FF (``rb_ready`` to ``rb_data[3]``), clock slew 96.5 ps at TT on 7 pins of one RS leaf net; setup +3.5 ps, and ``electrical`` passes (the scan-out slews are closed)

Flat timing (``scripts/checks/flat_timing.sh`` in the same make):

- base: ``func`` met at SS and FF (setup +11.7 ps, from -19.7 ps; hold +12.2 ps at SS, +5.1 ps at FF); ``shift`` misses hold at FF by 17.2 ps from ``rs_data[43]`` into ``u_rs.skid_data[43]``. There, the register nearest the mean that the port budgets count from is the clock pin of the RS SRAM ``u_rs.g_bank[3].u_p_bank`` (217.8 ps), 43 ps before the top's registers' mean, while the top's own sign-off counts from one of its registers and passes the path by 7.6 ps.
- final revision: setup -28.3 ps at SS from ``seq3_page_addr[4]`` into ``u_part3/page_address[4]``. Behind the pin the final partition's input path carries five hold buffers (about 125 ps) within its 555 ps budget, and the top's wire from the ``seq3`` pins takes about 280 ps on LVT buffers, which the top's sign-off reads as met through the partition's view. Hold -4.9 ps at FF from ``rb_ready`` (the same path as the final top's sign-off miss).

A mixed check, the new partition's views under the top of commit 1a45c36, had read -6.9 ps on the ``seq3_valid`` clock-gate enable (from -19.7 ps); the rebuilt top met it.

What is left is the gap between each level's reference for the port budgets and the flat one, in both directions. Closing it needs the top's own change orders to see flat timing (the partitions' netlists and parasitics read in, or the top's registers brought to the partitions' measured mean after the swaps), not another budget.
