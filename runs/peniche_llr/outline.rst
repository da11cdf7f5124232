Outline at 2 : 1 and the SRAMs on the M4 track grid
===================================================

The first top floorplan (commit a9a7755, ``runs/peniche_llr/place.rst``) came out 545.724 x 206.280 um, an aspect of 2.65 against the specification's "about twice as wide as tall". The partition set it: its outline was computed for height first (three 42 um planes stacked, 130.41 um) and then for width from the area, so it came out nearly square (126.1 x 130.4 um), and four of them in a row made the top too wide. The same floorplan also left eight of the nine partition SRAMs with their M4 pins off the track grid, which stopped the first detailed route with DRT-0255 (``runs/llr_part/route_offtrack_pins.rst``).

We solved for a partition of the same core area (about 16,450 um2) that gives the top W = 2H, with W = 4w + three 8.046 um gaps + the 8.8 um east channel + margins and H = h + the 30.24 um south strip + the 41.31 um north strip + margins. That gives h of about 156 um, and the width is then held by the macros (105.7 um). The columns stay flush north and a 26.46 um band of rows runs under them along the whole south edge, where the bus-side flops and repeaters sit under their pins. The plane pitch in a column is now 43.2 um (eight rows, 45 M4 tracks), and each macro origin steps down a row at a time until it lies on the M4 grid, so every SRAM pin is on a track.

The placed partition also showed one new path: ``llr_ready`` reached the 240 pass accumulators through ``merge_done`` and ``count_start`` in the same cycle, -44.2 ps at SS. The accumulators now clear a cycle after ``count_start`` (commit c5aa3fd), which the count pass allows since its first word sum comes at least five cycles later. The testbench's 11 runs pass with it.

.. list-table::
   :header-rows: 1

   * - figure
     - before (a9a7755 / 079c95a)
     - after (db2ea3f)
   * - partition core
     - 125.496 x 130.410 um
     - 105.732 x 156.060 um
   * - top die
     - 545.724 x 206.280 um
     - 466.668 x 231.930 um
   * - aspect
     - 2.65
     - 2.01
   * - partition WNS at SS, placed
     - -3.8 ps
     - +23.1 ps
   * - partition utilization, placed
     - 41.0%
     - 40.9%
   * - top WNS at SS, placed
     - -60.3 ps
     - -29.8 ps
   * - top failing endpoints
     - 5
     - 2 (fb0_ready -29.8 ps, seq3_ready -23.9 ps)

The floorplan checks pass on both levels (``make part-check``: 77 of 77; ``make top-check``: 102 of 103, the failing item being the 18 unconstrained endpoints listed in the README). The top's aspect band in ``flow/peniche_llr/setup.tcl`` is now 1.8 to 2.2. Timing is with ideal clocks, so these are placement estimates.
