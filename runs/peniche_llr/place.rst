Top placement: port registers and the far ready outputs
========================================================

The top is built by ``make top-place``: an abstract of the placed partition (``build/peniche_llr/llr_part.lef`` and a Liberty model per corner), the floorplan and grid, global placement, and placement with port buffers and repair. The partition stands as that abstract, so every figure below is an estimate on placement parasitics with ideal clocks, at SS.

Floorplan
---------

``flow/peniche_llr/floorplan.tcl`` derives the outline from the partition (127.656 x 132.570 um in the last run) and the bus counts. Half the tracks of a strip or channel are counted for the buses (18.2 tracks per um on M4 and M6, the same on M5 and M7)::

    floorplan: east channel 8.802 um for 142 RS bits, partition gap 8.046 um
    floorplan: widest south cut 533 bits at x 413.4 um (P0/P1 401, P1/P2 329, P2/P3 503), 18.2 tracks/um used
    floorplan: south strip 30.240 um, north strip 41.310 um (band 17.6 um for 640 RS bus bits)
    floorplan: core 543.564 x 204.120 um, die 545.724 x 206.280 um, aspect 2.65

The widest cut lies just east of the P2/P3 channel, where seq3 and most of llr3 run west and fb0 to fb2 run east. The 1,730 bus pins spread over the south edge at 0.316 um on average, and the 192 others stand at 0.48 um in the middle of the north edge. The eight RS SRAMs stand as four facing pairs flush with the north edge, ending over the east edge of u_part3.

The grid has M1/M2 rails, M5 and M6 straps in the strips, M7 straps (0.544 um, 10.8 um pitch) over everything, landing on the partitions' M6 pins, and M8 and M9 straps of 1.6 um. The bumps stand on the M9 straps at 40 um per rail, VSS offset by half a pitch both ways: 65 VDD and 70 VSS bumps, written by ``make top-bumps`` to ``build/peniche_llr/bumps.toml`` as ``sources.VDD`` and ``sources.VSS`` for the sign-off's ``[power]`` table (five points 2.5 um apart along the strap under each 10 um pad).

Runs
----

The first run timed the partition through a model whose clock-tree path was the placed, unbuffered gated clock net (2.6 ns), which gave -1525 ps at every partition pin. The model now carries that path as zero, so the partition is timed with an ideal clock like the top's own registers.

With that, 126 endpoints failed. The worst went from ``rs_valid`` through the skid and head enables to ``u_rs.head_data``, which the placer had put in the P2/P3 channel 150 um above the pins. The fanout net into the north carried 175 ps of slew::

     1   12.2  175.9   73.7  547.0 ^ _12204_/Y (NAND2x1_ASAP7_75t_L)
     ...
                19.6    0.1  991.5 ^ _22852_/D (SDFHx1_ASAP7_75t_L)
                            -158.8   slack (VIOLATED)

Three fixes followed. The long wires at this level are the strip and channel buses on M4 to M7, so the estimate uses M4 and M5 instead of the kit's average (1.6 times less resistance). The RS port registers are set beside their ports and held while the rest is placed, since a placement region made the global placer diverge (``GPL-0304``, with the region's target density reported as -0.0). The place stage runs ``repair_timing`` after ``repair_design``.

Holding the rebuild's credit counter at the port as well made a round trip to the read logic in the north (-41 ps), so it stays with that logic. The stripe input's head stage is enabled from the engine's state in the north strip in the same cycle (``head_go`` from the bank hazard and the lock), so at the port it failed on that round trip by 36 ps. It now stands in the lower 40 um of the east channel, which splits the wire between the port path and the round trip, while the rebuild output FIFO and register stay at the port.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup TNS (ps)
     - failing endpoints
     - hold WNS (ps)
   * - kit average RC, no port registers
     - -158.8
     - -10,769.0
     - 126
     - -12.9
   * - M4/M5 estimate, port registers at the SE corner
     - -131.7
     - -512.7
     - 10
     - -11.9
   * - and ``repair_timing``
     - -98.6
     - -252.0
     - 5
     - -11.9
   * - credit counter back north
     - -100.8
     - -1,687.9
     - 30
     - -12.2
   * - input stage in the east channel
     - -77.3
     - -192.9
     - 4
     - -11.9
   * - the same, partition rebuilt at 079c95a
     - -60.3
     - -153.2
     - 5
     - -11.7

The last row is the same flow after the partition was rebuilt with a count store fix (commit 079c95a), which made it 0.648 um narrower. The figures below are from that run.

Every bank's write-back loop (SRAM read data, NAND, XOR, the same macro's write data) has 462 to 497 ps of slack::

     2   11.3   11.8  239.8  239.8 ^ u_rs.g_bank[0].u_p_bank.u_sram.u_macro/rd_out[63] (fakeram7_128x64)
     1    1.4   46.5   19.9  259.7 v _22379_/Y (NAND2x1_ASAP7_75t_L)
     1   13.9   94.2   79.9  339.6 ^ _22380_/Y (XOR2x2_ASAP7_75t_L)
                73.1   10.1  349.7 ^ u_rs.g_bank[0].u_p_bank.u_sram.u_macro/wd_in[63] (fakeram7_128x64)

The placed top has 13,627 logic cells (1,412.3 um2), 1,291 flops (470.3 um2) and 7,800 taps (227.4 um2), 5.2% of the core less macros. The picture is ``placed.png`` (``make top-image``), with flops in green and the two held register groups in the south-east.

What still fails
----------------

The failing endpoints are the partitions' ready outputs that cross the die, ``seq3_ready`` (-60.3 ps), ``fb0_ready`` (-46.6), ``seq2_ready`` (-44.0) and ``fb1_ready`` (-2.3), and one rebuild FIFO bit (-0.03). The partition's model puts ``seq_ready`` at its pin 224 ps after the clock (``fb_ready`` at 255 ps in the run before, above the 232 ps that its own 630 ps output budget allows), and the top then has 382 ps in all for about 320 um::

     1   15.2   75.5  223.6  223.6 v u_part3/seq_ready (llr_part)
     1   24.0   33.9   51.8  275.4 v place3688/Y (BUFx6f_ASAP7_75t_SL)
     1   37.1   24.4   63.7  339.1 v place3687/Y (BUFx12f_ASAP7_75t_SL)
     1   10.2   23.2  102.0  441.1 v output5838/Y (BUFx12f_ASAP7_75t_SL)
                            -60.3   slack (VIOLATED)

The pin order fixes the distance: seq3 lies west of llr0, and fb0 east of llr3. The ready flops of the partition must sit under its pins, as the specification plans, and these nets need M6 and M7 at the top.

``make top-check`` passes 102 items and fails ``unconstrained`` with 18 endpoints: ``scan_out[15:0]``, which the partition's model drives without an arc in the functional mode (its chains end on a gate with ``scan_en``, held at 0), and the first stages of both reset synchronizers, reached only by the ``set_max_delay`` from the unclocked reset ports. The check fails on a bad database as it should: with u_part3 moved 6 um east and two south pins swapped it reports the channel (14.046 um), the grid, the halos, the pin order and the legal placement, 96 passed and 7 failed.

``signoff run signoff/peniche_llr.toml --early build/peniche_llr/place.odb`` gives SIGNOFF PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing. It notes that the partition has no Liberty at the configured path, so paths through it were not judged there. Not run at this stage: the clock tree, hold repair, routing, IR drop with the bump sources, and any timing with the routed partition's views.
