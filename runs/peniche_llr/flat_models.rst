Flat timing against the partition models and the clock balance
===============================================================

Release 1.0 signed off all four configurations, and flat timing across the two levels still missed at SS in ``func``: -5.2 ps on the base from ``rb_ready`` into ``u_rs.rebuild_busy``, -6.8 ps on the final revision from ``seq3_data[19]`` into ``u_part3``. Both misses came from the levels disagreeing, not from the paths. This record covers the causes found on the release 1.0 databases (the run of ``make signoff`` carried to commit 6df7356) and the changes made at them. Figures in ps at SS unless named otherwise. The probes are OpenSTA sessions on those databases and views.

The partition models
--------------------

We timed the released base top twice, once on the partitions' Liberty models as its sign-off does (``scripts/checks/top_models.tcl``) and once flat, and compared the worst paths into and out of the partitions. On the models the paths into the partitions read 28 to 43 ps better than flat, and the paths out of them 11 to 21 ps worse. On ``seq3_data[18]`` into ``u_part3`` the model's setup constraint was -105.9 ps, while flat timing's path gave -69.5 ps (data 153.5 ps from the pin to the flop through six BUFx2, setup 16.3 ps, capture clock 239.3 ps behind the pin). Four causes, each now fixed in ``flow/scripts/views.tcl``:

.. list-table::
   :header-rows: 1

   * - cause
     - seen
     - fix
   * - the views were written with ideal inputs
     - the top delivered up to 84.3 ps (base) and 89.8 ps (final) at the feedback pins; the setup constraints rose by 15.6 ps at the median when written at 60 ps
     - boundary slew per interface (``constraints/boundary.sdc``) on setup, a sharp edge on hold, and the slew as each input pin's ``max_transition``
   * - ``write_timing_model`` leaves out the derates
     - the same constraints with the 5% derates and without them
     - each input constraint raised to the derated worst path from the pin; on the released partition all 744 rose (``seq_data[18]`` setup -90.3 to -76.8 ps, hold 141.0 to 166.2 ps)
   * - the views were written with an ideal clock edge at ``clk``
     - 27.9 ps of slew at the partition clock pins at SS; the mean behind the pin 253.8 ps against 260.0 ps with it
     - views written with 28, 20 and 16 ps at SS, TT and FF
   * - each output pin carried its inner net's capacitance
     - ``cfg_ack`` 3.41 fF, the SPEF's total of that net, which its delay table already drives; 9 ps more at the top
     - output pin capacitance set to 0

With the four fixes the same comparison on the released base top gave the paths into the partitions 7 to 14 ps better on the models than flat, and ``seq_ready`` and ``fb_ready`` 20 ps worse. About 10 ps of each is the second cause below, the port budgets' reference, which moves inputs and outputs in opposite directions.

The reference of the port budgets
---------------------------------

Port budgets count from the mean clock arrival at the registers. At the top, as in its sign-off, that is the mean of the top's own 1,296 register clock pins; flat, the mean of all 20,944, of which the partitions hold 19,648.

.. list-table:: mean clock arrival by group, flat, release 1.0 base
   :header-rows: 1

   * - corner
     - top's registers
     - ``u_part0`` to ``u_part3``
     - all
   * - SS
     - 416.8
     - 420.4, 419.2, 432.3, 430.6
     - 425.1
   * - FF
     - 259.3
     - 259.7, 258.6, 270.9, 269.3
     - 264.3

The top's registers stood 8.3 ps before the flat mean at SS, and ``u_part2`` and ``u_part3`` 12 ps after ``u_part0`` and ``u_part1``, at both corners. The partitions' own trees are identical, so the 12 ps came from the trunk.

The trunk's east branch
-----------------------

The trunk is an H of buffers over the partitions, placed symmetrically: root at 246.3 um, branch buffers at 130.1 and 362.6 um. Its routes were not. From the root buffer the extraction gave 1,676 ohm to the west branch buffer (M6) and 3,104 ohm to the east one, which the global router had put on M4 along ``u_part2``'s north edge and the detailed router had jogged down to M2 every 4.3 um. A wire's delay is the same at every corner, so the 12 ps stood at FF as well, and a Vt swap, which moves a clock about three times as far at SS as at FF, could not balance both corners: a trial of the change orders' balance on the released final top's routed database got the pins within 7.3 ps and no closer.

The global route stage now replaces the trunk's three global routes with M5 drops from the pins to one M6 row above the trunk (the root's row below the branches') and writes the same guides for the detailed router.

.. list-table:: partition clock pin arrivals (``u_part0`` to ``u_part3``)
   :header-rows: 1

   * - routes
     - SS
     - FF
   * - release 1.0, global routes
     - 202.1, 202.1, 219.3, 218.5
     - 121.2, 121.2, 136.5, 135.7
   * - the same with the M6 trunk, global routes
     - 131.2, 131.1, 131.3, 131.1
     - 70.5, 70.4, 70.6, 70.4
   * - release 1.0, routed
     - 164.3, 163.1, 176.2, 174.5
     - 100.3, 99.2, 111.4, 109.9
   * - the M6 trunk routed on the release's global routes (trial, 6 threads, 0 violations)
     - 168.3, 168.2, 172.9, 173.1
     - 102.4, 102.2, 105.8, 105.9

In the routed trial the resistances matched (1,682 and 1,713 ohm from the root, 1,037 to 1,066 ohm on the branches), and 4.6 ps remained at SS: the east branch net carries 21.2 fF against 19.2 fF on the west one. The change orders' Vt swaps take that up.
