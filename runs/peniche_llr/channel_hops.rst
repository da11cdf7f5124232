Top: repeaters in the channels between partitions
=================================================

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

Repair
------

The floorplan stage lays a placement blockage over each channel between two partitions, from one partition's blockage to the next over the same rows, and cuts the rows under it (``flow/peniche_llr/floorplan.tcl``). No cell of the top can then stand between two partitions, so a chain between the north strip and the east channel keeps its repeaters in the strips, where a route can follow the straight estimate round the partition's corner. The final top copies the base's blockages and rows, so it gets the same channels. The placed-floorplan check (``make top-check``, ``scripts/ci/check_floorplan.tcl``) has an item ``channel cells`` that fails if any cell or row stands between two partitions: on the base top's ``place.odb`` of 6e12842 it fails with 3,561 cells (taps included) and 1,758 rows, and on the repaired one it passes.

On the placed tops of this build the check also failed its four scan chain items: the chain's end was sought as the AND gate's output on the ``scan_out`` net itself, while placement puts a buffer at each port. The check now follows the port buffer.

Trial of the repair
-------------------

The base top was built again from its synthesis with the repair, on the same base partition (its build copied), in a working copy of 6e12842 with the change applied, at 8 threads:

.. code-block:: text

                                    build of 6e12842       with the channel blockages
   cells in the P2/P3 channel       43                     0
   first pass: nets across u_part3  8 west to east         none west to east; 4 north to south at x 360 to 380 um
   placement, SS setup              -87.0 ps               -51.1 ps
   tree stage, SS setup             -1.2 ps                +10.9 ps
   global route before repair       -229.8 ps              -103.2 ps (two_dies_q into state[1])
   global route after repair        -158.1 ps, 724 viol.   -93.4 ps, 189 viol. (scan_in[3] into u_part0)
   finishing stage                  (not run)              routed extraction -9.8 ps, first round -19.9 ps

The four nets that still cross ``u_part3`` in the first pass run north to south 10 to 30 um east of its west edge, and reach the P2/P3 channel within that distance.

``make top-check`` on the repaired base top's ``place.odb`` passes 103 items and fails one, ``unconstrained``, with 2 unconstrained endpoints (the build of 6e12842 gives the same 2); they are not traced here.
