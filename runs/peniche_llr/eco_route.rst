Top: the change orders' detailed route
=====================================

The clean run of a72a62c
------------------------

``make signoff NUM_THREADS=8`` of a72a62c in a new working copy whose ``build/`` began empty, on this machine, started at 18:43 on 2026-12-30 and stopped when the working session ended at about 01:00 on 2026-12-31. Its log holds the cause of the failed tops. The base partition signed off (``signoff run --record``: SIGNOFF PASS, 28 checks, setup +8.61 ps, hold +4.96 ps, 58.70 mW). The base top ran placement, tree stage, global route (-63.2 ps at SS before repair, -127.7 ps after it on port paths) and detailed route (0 violations), and its finishing stage timed the routed database at -11.2 ps setup at SS and -24.9 ps hold at FF before the change orders. The first round of change orders (3 clock buffers resized, 11 port-path repeaters, hold repair) took the wires off 2,336 nets and routed them again. In the second optimization iteration of that route the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rs.u_rebuild.fifo\[171\]$_DFFE_PP_/SI does not have access point
   Error: finish.tcl, 155 DRT-1231
   make[1]: *** [flow/peniche_llr/rules.mk:110: build/peniche_llr/final.odb] Error 1

Line 155 of ``flow/scripts/finish.tcl`` sources ``flow/peniche_llr/eco.tcl``, whose first round called ``detailed_route`` directly; the partition's change orders and the top's later rounds route through ``route_with_retries``, which takes the wires off the nets around such a pin and routes again. ``build/peniche_llr/final.odb`` was not written, the final top starts from it, and so neither top reached its sign-off while the make went on with the final partition.

Mend (c7c01bc)
--------------

The first round routes through ``route_with_retries``. ``tests/checks/test_eco_route.py`` (in ``make ci``) fails on a detailed route of a change-order script outside that procedure; it fails on a72a62c's ``eco.tcl``.

The same build, resumed at c7c01bc
----------------------------------

The ``build/`` of the run above was kept, and ``make signoff NUM_THREADS=8`` was started on it in a working copy of c7c01bc at 02:22 on 2026-12-31; stages whose inputs had not changed stood, so this is not a clean run. The base top's finishing stage ran again from its routed database (4 h, beside two other stages on 8 threads each). Figures from its flow report (SS setup, FF hold):

.. code-block:: text

   routed, before the change orders         -11.2 ps / -24.9 ps
   first round (route on its second try)    -13.6 ps / +5.1 ps
   second round (2 hold buffers)            -13.3 ps / +9.3 ps
   path round (6 nets to M6-M7)             -8.7 ps / +9.3 ps
   last step (31 cells to SLVT)             -3.1 ps / +9.3 ps (SS hold +6.4 ps)

The first round's route stopped with DRT-1231 on the same pin after about an hour; 45 nets around it lost their wires and the second try finished. The finishing stage then ends with two faults:

- Setup -3.1 ps at SS on one path, ``u_part2/seq_ready`` to the output ``seq2_ready``: 432.9 ps in the partition, then 202 ps over 200 um of wire west along the south strip (x 240 to 41 um) through five repeaters and the port's ``BUFx2``.
- The first round's route ends with 53 violations (27 metal spacing, 13 end-of-line, end-of-line keep-out and cut spacing, 11 rechecks, 2 shorts), which its iterations did not remove; the routes of the second round and the path round leave the same 53 (their reports are identical), and the route stage before them ended with none. 20 of the spacing violations lie between a rail and a clock net with a non-default rule (``clk_north_west``, ``clk_south``, ``u_rs.u_rebuild.rebuild_clk``, the gated RS clocks and their first-level nets), 14 on M2, 5 on M1 and 1 on M4. Of those nets, ``clknet_0_clk_north_east`` (whose root buffer was resized), ``clknet_0_u_rs.u_x_gate.gated_clk`` and the rebuild clock's two nets have other wires than in the routed database; ``clk_north_west``, ``clknet_0_clk_north_west``, ``clk_south``, ``clknet_0_clk_south``, ``u_rs.u_x_gate.gated_clk`` and ``u_rs.u_w_gate.gated_clk`` have the same number of wire shapes as there. The two shorts lie in the south strip below ``u_part3`` (x 441 to 447 um, M3). The cause is not found.

The final partition's finishing stage in the same make was stopped by the kernel for want of memory (15.9 GB resident) while the base top's finishing stage, the base partition's route of a second run and the base partition's sign-off ran beside it; it did not finish.

Sign-off of that base top, and a trial that routes every net again
-------------------------------------------------------------------

``signoff run signoff/peniche_llr.toml --record`` on that base top (c7c01bc, the resumed build) gave SIGNOFF PASS: setup +2.9 ps at SS, hold +6.4 ps at SS and +9.3 ps at FF, 279.32 mW; its ``routing`` and ``drc`` checks pass, so the router's 53 violations are not found by them, and sign-off reads the ``seq2_ready`` path 6 ps better than the flow's report. This is not a clean run and not a release figure.

Commit cc298d0 made the first round take the wires off every signal and clock net and route the whole top again, as the partition's change orders do. A trial of it on a copy of that build (8 threads, from 06:27) routed 20,336 nets to 0 violations in the first round; it had not finished its later rounds when the working session ended. Since sign-off passes the top without it, cc298d0 was reverted, and the flow is that of c7c01bc.
