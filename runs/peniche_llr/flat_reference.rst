Flat timing's reference, the top's wide clock leaves and its change orders
==========================================================================

The run of ``make signoff`` on the scripts of commit f1c9e99 left four rows open besides the base partition's utilization: the final top's hold (-2.3 ps at FF from ``rb_ready`` to ``rb_data[3]``) and clock-pin slew (96.5 ps at TT on one RS leaf net), and flat timing of both revisions (base ``shift`` hold -17.2 ps at FF, final ``func`` setup -28.3 ps at SS). This record covers the causes found on those builds (a second working copy of that commit) and the changes made at them. Figures in ps; probes are OpenSTA sessions on the routed databases and views of that run.

Flat timing read the SDC before the parasitics
----------------------------------------------

The port budgets count from the register nearest the mean clock arrival, which the SDC helper (``at_mean_arrival``) finds when the SDC is read. ``scripts/checks/flat_timing.tcl`` read the SDC before the SPEFs, so the register was chosen on timing without wires. In the final revision's flat session at SS that was ``u_part0/plane_write_data[36]``, which the wires put at 490.2 ps against a mean of 439.8 ps over all 22,488 register clock pins: every input path lost about 50 ps, and ``seq3_page_addr[4]`` into ``u_part3`` read -28.3 ps. Sign-off extracts first and reads the SDC after; the check now does the same, and reads the SPEFs once more after the SDC (a load that an SDC sets is timed wrongly until they are read again).

.. list-table:: mean clock arrival per group of register clock pins, flat, f1c9e99 build
   :header-rows: 1

   * - revision, corner, mode
     - top's registers
     - partition registers (u_part0 to u_part3)
     - all
   * - base, SS, func
     - 415.3 (1,176 pins)
     - 420.4, 421.4, 432.4, 430.9 (4,903 each)
     - 425.6 (20,832)
   * - base, FF, func
     - 260.6
     - 259.5, 260.3, 270.8, 269.3
     - 264.7
   * - base, FF, shift, before the change below
     - 246.1 (513 pins with a rising edge)
     - 270.6 to 282.0 (515 each)
     - 269.9 (2,617 of 20,832)
   * - final, SS, func
     - 434.7
     - 439.1, 439.0, 442.2, 440.3 (5,317 each)
     - 439.8
   * - final, FF, func
     - 272.5
     - 272.5, 272.4, 275.3, 273.7
     - 273.4

Registers behind clock gates had no clock in ``shift``
------------------------------------------------------

``shift`` holds ``scan_en`` at 1, which reaches every ICG's test enable, and OpenSTA passes no rising edge through an ICG whose enable or test enable is held at 1. In the base's flat ``shift`` session only 2,729 of 20,944 register clock pins (2,617 of ``clk``, 112 of ``aclk``) had a rising edge: the other 18,215 were untimed, and the port budgets counted from the mean of the rest, an RS SRAM's clock pin. The check said nothing of it. It now holds every ICG's test enable at 0 in ``shift`` before the SDC is read (an ICG with its test enable at 1 passes its clock whatever its enable does, and its clock arc is the same with the test enable at 0 and the enable free), allows OpenSTA's case-analysis conflict warning on those pins only (listed in ``icg_se.txt``), and fails on any register clock pin without a rising edge. ``tests/checks/broken_inputs.sh`` times the partition alone at FF in ``shift`` with the test enables as the SDC holds them: 4,388 registers without a clock, FAIL.

With both changes, the check on the f1c9e99 build:

.. list-table:: flat timing, f1c9e99 build, corrected check
   :header-rows: 1

   * - revision
     - setup WNS at SS
     - hold WNS at FF
     - result
   * - base
     - func +0.1 (``rs_valid`` into ``u_rs``), shift +454.1
     - func +5.1, shift +5.1 (227 ICG test enables held)
     - pass (was shift hold -17.2)
   * - final
     - func -7.8 (``seq3_page_addr[4]`` into ``u_part3``, TNS -21.0)
     - -1.3 (``rb_ready`` to ``rb_data[3]``), func and shift (251 held)
     - fail (was setup -28.3, hold -4.9)

The flow read the SDC before the parasitics too
-----------------------------------------------

Every stage reads the SDC when it loads its database, before any parasitics are set, so its port budgets count from a register chosen without wires. On the final top of f1c9e99 the flow read +4.1 ps of hold at FF on ``rb_ready`` to ``rb_data[3]`` from ``rs_ready``'s clock pin, +0.6 ps with the SDC read again on the extracted parasitics, and sign-off -2.3 ps. The top's change orders (``flow/peniche_llr/eco.tcl``) now read the SDC again on the routed parasitics, again after the swaps on late clock buffers (which move the reference register with the others: in a trial it stood 18 ps before the mean at SS after them), and again after the first round is routed. The session holds SS and FF, so the helper takes the register nearest both means; sign-off, one corner a session, takes the one nearest each.

The partitions' models against flat timing
------------------------------------------

On the same final top the flow read +34.7 ps at SS from ``seq3_page_addr[4]`` to ``u_part3``'s pin, counted from a register 22 ps after the flat mean (``u_rs.skid_data[58]`` at 461.9 ps), so +12.6 ps from the flat mean; flat timing read -7.8 ps. The partition's timing model is about 20 ps more optimistic than flat timing on that pin: it carries no slew from the top's wire (48.8 ps at the pin's first buffer). The change orders now estimate the flat mean from the partitions' pin arrivals, the mean behind the pin that their views give and their register counts, and give setup swaps on input paths the distance from the reference register to the later of the top's and the flat mean, on output paths the distance to the earlier, and on paths into partition inputs 25 ps more.

Wide clock leaves
-----------------

The tree builder clusters a branch's registers by count. In the final top one leaf of the RS x gate's tree took two registers placed 110 um west of its other eight; global routing's electrical repair put a buffer on that long wire, and the leaf's seven local clock pins reached 96.5 ps of slew at TT. The top's tree stage now splits any leaf whose registers' box is wider than 60 um (half-perimeter) at the cut that leaves the wider half narrowest, with a second leaf buffer of the same cell on the same branch, and moves each leaf to its registers' centre. On the placements of f1c9e99 it split three leaves of the base top and four of the final top (among them that x gate leaf); the tree stage's setup at SS went from +0.2 to +3.2 ps on the base and from +9.9 to +11.7 ps on the final top, hold unchanged (8.9 and 6.1 ps).

Change-order trials on the final top
------------------------------------

Each on the final top's placement of f1c9e99 with the split leaves, routed on 4 threads in a scratch copy; sign-off's ``slack``, ``clocks`` and ``electrical`` on the result.

.. list-table::
   :header-rows: 1

   * - change orders
     - flow after the first round (SS setup, FF hold)
     - sign-off
   * - SDC read again on routed parasitics only, hold margin 20 ps
     - -25.5, +6.3 (184 setup misses into the rebuild FIFO)
     - not run
   * - also after the late-clock swaps, hold margin 20 ps
     - -22.5, +11.1
     - setup -17.5 at SS (``rb_ready`` to ``u_rs.u_rebuild.fifo[147]``, 30 endpoints), hold +11.1, ``clocks`` pass (the split x gate leaf), electrical pass
   * - hold margin 10 ps (commit 0958389, with Vt swaps after the first round)
     - +4.4, +7.0, then a second round of hold buffers on 7 nets; the trial was ended there by the kernel's out-of-memory killer
     - not run on the trial; the release run's final top below, with the same change orders on a route equal to the trial's (same swaps and the same 1,495 nets rerouted), reads setup +4.4, hold +5.0 at FF, clock slew 50.8 ps, SIGNOFF PASS

The 20 ps margin put hold buffers on ``rb_ready``'s wire ahead of its fanout: ``rb_ready`` reaches the ``rb_data`` registers for hold and, through a BUFx16f with 85 loads, the rebuild FIFO's enables for setup. The margin had been raised to 20 ps because sign-off read input hold paths up to 9 ps worse than the flow while the flow counted from a register chosen without wires; with the SDC read on the routed parasitics the two agree within a few ps, and the second round checks the routed result at 8 ps. Setup that the first round's hold buffers cost is taken back by Vt swaps after it.

Release run
-----------

``make signoff NUM_THREADS=8`` in a third working copy whose ``build/`` began empty at commit c735c4b, carried to commit 6df7356 as the commits above landed (content stamps redid only the stages whose inputs changed; the partitions' databases equal those of f1c9e99). The final top's finishing stage was ended once by the kernel's out-of-memory killer, with the base top's finishing stage and a trial beside it, and was run again alone.

.. list-table::
   :header-rows: 1

   * - level
     - flow, finishing stage (SS setup, FF hold)
     - ``signoff run --record``
     - ``signoff run --release``
   * - ``llr_part``
     - as f1c9e99
     - SIGNOFF PASS, setup +9.9, hold +5.0
     - SIGNOFF PASS
   * - ``peniche_llr``
     - +8.7, +9.3 (global route -41.2; 3 leaves split, 7 Vt swaps, 175 hold buffers, no second round)
     - SIGNOFF PASS, setup +7.3, hold +7.2, clock slew 28.3 ps, port skew 29.8 ps
     - SIGNOFF PASS
   * - ``llr_part_final``
     - as f1c9e99
     - SIGNOFF PASS, setup +13.3, hold +4.9
     - SIGNOFF PASS
   * - ``peniche_llr_final``
     - +4.4, +9.3 (global route -34.3; 4 leaves split, 70 Vt swaps, a second round on 7 nets)
     - SIGNOFF PASS, setup +4.4, hold +5.0, clock slew 50.8 ps, port skew 39.8 ps
     - SIGNOFF PASS

Flat timing on these levels (corrected check): the base misses setup by 5.2 ps at SS from ``rb_ready`` into ``u_rs.rebuild_busy`` (4 endpoints from ``rb_ready`` and ``rs_valid``, TNS -7.4), the final revision by 6.8 ps at SS from ``seq3_data[19]`` into ``u_part3`` (3 endpoints, TNS -10.7); hold, ``shift`` and the clock items pass on both. Both stay in ``signoff/pending``. The top's scan shift timed out at 300 s in the base's own checks beside the other runs and passed alone (238 s with its compilation); its time-out is now 900 s.

