Top: hops across a partition
============================

The final top of 9bf7672 read -907.3 ps at SS after the global route's repair, on nets in the east channel whose guides ran around ``u_part3`` (``runs/llr_part/repairs.rst``, section "The run of 9bf7672"). That run's databases were lost with the machine, so the cause was looked for on a new build of 6e12842, whose stage scripts and RTL are those of 9bf7672: ``make signoff NUM_THREADS=8`` from an empty ``build/``, started at 00:47 on 2026-12-30 and stopped once the pieces below were built.

Cause
-----

The first pass of the global router, before any rip-up, shows where wires meet too few tracks (``first_pass_overflow.tcl``, ``overflow_nets.py`` on the base top's ``cts.odb``). It reports 1,375 overflowed gcells, 1,309 of them horizontal ones over ``u_part3``. Eight nets overflow 187 gcells each: they run straight across ``u_part3`` from west to east (x 350 to 456 um), where the top has no horizontal track: the partition obstructs M1 to M6, and M7 runs north and south only. Every such net must be laid around the partition's north or south end, and it then takes vertical tracks of the east channel over the partition's whole height.

``hop_chains.tcl`` follows those nets through their buffers. Each is one hop of a repeater chain or a gate whose cells stand on both sides of ``u_part3``: one in the 8.3 um channel between ``u_part2`` and ``u_part3``, the next in the east channel. For example the chain from ``u_rs.u_rebuild.two_dies_q`` (north strip, x 354 um) to the credit count's logic (east channel, y 65 to 73 um) runs through ``wire8163`` at (347.8, 135.0) and ``wire8162`` at (458.9, 103.7). Placement and repair estimate each wire as a straight line, so they buffer such a net along a line through the partition, and legalization puts each repeater on the nearer side: some west of it, in the channel, the rest east of it. ``channel_cells.tcl`` counts the top's cells beside the partitions:

.. code-block:: text

   build of 6e12842, base top     place.odb            cts.odb
   channel u_part0/u_part1        2 cells              2 cells
   channel u_part1/u_part2        0                    0
   channel u_part2/u_part3        43 (32 wire, 9 place, 2 logic)   41
   east channel                   1,320                1,516

No signal of the top belongs in those channels: the partitions' pins are on their north and south edges, and the RS buses have the east channel. The cells there are repeaters and gates of nets between the north strip and the east channel. On the same build the final top, placed on the base partition's views in a trial, had 31 cells in the same channel (21 wire, 7 place, 3 logic).

Timing on the base top of that build: global route -229.8 ps at SS before repair, on ``two_dies_q`` into ``credits[1]``, through the hop above, and -158.1 ps after repair with 724 endpoints below zero.

First repair: no cell in the channels (c6e2e2b)
----------------------------------------------

The first repair laid a placement blockage over each channel between two partitions and cut the rows under it. It was tried on the base top, built again from its synthesis on the same base partition (the partition's build copied), in a working copy of 6e12842 with the change, at 8 threads. No cell then stood between two partitions, and no net crossed ``u_part3`` from west to east in the first pass. But six nets that run north and south through the P2/P3 channel lost the repeater that stood there: legalization put it in the north or south strip, which left hops of about 162 um across ``u_part3`` (x 356 to 381 um). One of them, on ``scan_in[19]``'s path into ``u_rs.u_rebuild.fifo[53]``, ended the finishing stage at -17.8 ps at SS: the path round split the unbuffered hop with a ``BUFx2`` in the north strip, which then drove 43.6 fF. The next commit replaced the blockages.

Repair (93659e5)
----------------

After its repair, the placement stage finds each cell in a channel between two partitions with a net that reaches a cell beyond the next partition east or west, both beside the partitions' extent, moves it to the far side of that partition at its own height and legalizes it, and repeats while cells move (``flow/peniche_llr/channel_hops.tcl``, called from ``flow/peniche_llr/place.tcl``). The channels keep the repeaters of nets that run north and south through them. On the placement of 6e12842's build it found 8 such cells and made 20 moves in four rounds, after which no connection crossed a partition in either direction (``runs/peniche_llr/channel_cells.tcl`` and a count of driver-to-load pairs on opposite sides of a partition).

The placed-floorplan check (``make top-check``, ``scripts/ci/check_floorplan.tcl``) has an item ``channel hops`` that fails on any connection between two cells beside the partitions' extent with a partition between them: on the base top's ``place.odb`` of 6e12842 it fails with 8, and after the moves it passes. On the placed tops of this build the check also failed its four scan chain items, since it sought the chain's end on the ``scan_out`` net itself while placement puts a buffer at each port; it now follows the port buffer. ``make top-check`` then passes 103 items and fails one, ``unconstrained``, with 2 unconstrained endpoints on both placements; they are not traced here.

Trials
------

Base top, built again from the same synthesis, floorplan and global placement, on the same base partition, at 8 threads. The worst register-to-register path is timed on each global route database with its own global-routing parasitics; the port paths at that stage are timed against the tree stage's port reference (``u_rs.x_context``, clocked at 559 ps at SS in the last column), which the finishing stage replaces.

.. code-block:: text

                                       6e12842            blockages (c6e2e2b)     hop moves (93659e5)
   connections across u_part3, place   8 west-east        6 north-south           none
   placement, SS setup                 -87.0 ps           -51.1 ps                -16.6 ps
   tree stage                          -1.2 ps            +10.9 ps                -1.2 ps
   global route before repair          -229.8 ps          -103.2 ps               -127.2 ps
   global route after repair           -158.1 ps          -93.4 ps                -157.1 ps (port path seq3_data[31])
   worst register to register, SS      -117.5 ps          -2.4 ps                 -31.9 ps
   finishing stage, SS setup / FF hold not run            -17.8 ps (scan_in[19])  +10.0 ps / +9.0 ps, no violation

The worst register-to-register path at global route is the rebuild engine's credit count in all three: ``two_dies_q`` in the north strip, the credit logic in the east channel and back, three times; with the hop moves its wires follow the strips round ``u_part3``'s corner.

Final top, built with the hop moves from its synthesis in the patched copy of 93659e5, on the final partition of 6e12842's build (its routed views; the final partition's scripts did not change) and in the base top's floorplan of the trial, at 8 threads. The run of 9bf7672 is the comparison: its stage scripts and RTL are those of 6e12842.

.. code-block:: text

                                       run of 9bf7672                       hop moves (93659e5)
   cells moved, connections left       (not counted)                        1 moved in one round; none left
   placement, SS setup                 -74.4 ps (two_dies_q into credits)   -26.3 ps
   tree stage                          -2.5 ps                              +11.2 ps
   global route before repair          -487.5 ps (q_coef[6] into rb_data)   -43.6 ps (port path seq3_page_type[1] into u_part3)
   global route after repair           -907.3 ps (x_data[34] detour)        -94.3 ps (port path fb0_valid into u_part0)
   worst register to register, SS      (database lost)                      +25.5 ps (u_rs.head_stripe)
   connections across a partition      (database lost)                      none at placement and at global route
   finishing stage, SS setup / FF hold (not reached)                        first round -18.5 ps; finished +5.4 ps / +9.2 ps, no violation

The global route no longer detours the east channel's nets: no connection crosses a partition, and the worst path between registers has 25.5 ps to spare at that stage. The port paths at global route are timed against the tree stage's port reference, as on the base top; the finishing stage moves the port budgets to the mean clock arrival.

Both trial tops finished their flow (route, fill and the change-order rounds) with no setup or hold violation in the flow's report: the base top at +10.0 ps of setup at SS and +9.0 ps of hold at FF, the final top at +5.4 ps and +9.2 ps. These are the flow's figures on trial databases; they are not a sign-off, and no clean ``make signoff`` of 93659e5 or later has run. ``signoff run --only slack`` on the two trial databases (the final top in its patched copy, on the final partition of 6e12842's build) passes the ``slack`` check alone, SIGNOFF PARTIAL: base top setup +9.96 ps, hold +9.04 ps; final top setup +7.30 ps, hold +9.47 ps. Every other check was left out, so neither is signed off.
