Detailed route: SRAM pins off the M4 tracks
===========================================

The first detailed route of ``llr_part`` stopped after 9 min 41 s (8 threads), in the first pass at 70% of its boxes with 6,184 markers, on an unroutable SRAM pin::

    [WARNING DRT-0419] No routing tracks pass through the center of Term u_lane_path.u_table.u_macro/wd_in[9]
    Failed to find a path between pin u_lane_path.g_plane\[5\].u_plane.u_macro/rd_out[14] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net u_lane_path.g_plane\[5\].u_plane.rdata\[14\] in worker of routeBox ( 107730 7980 ) ( 111720 11970 ).

Global routing before it was clean (no overflow, 27% of the M2 to M6 resources used, M3 the fullest at 47%), so the cause is local. The errors all lie at the pin edges of the table SRAM and of planes 3 to 5. Each fakeram signal pin is a 24 nm square on M4 at the macro's edge, 0.288 um from the next, with its centre 12 nm above a multiple of 48 nm in the macro's frame. M4 tracks run every 48 nm from 12 nm, so a pin is on track only when the macro's origin lies on a multiple of 48 nm in y. The floorplan snaps origins to the 0.27 um row grid and places them with ``place_macro -exact``, which left eight of the nine macros off track:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - origin y (um)
     - offset from the M4 grid (nm)
   * - planes 0 and 3
     - MY, R0
     - 89.370
     - 42
   * - planes 1 and 4
     - MY, R0
     - 47.250
     - 18
   * - planes 2 and 5
     - MY, R0
     - 5.130
     - 42
   * - plane 6
     - MY
     - 17.280
     - 0
   * - count SRAM
     - R0
     - 84.510
     - 30
   * - table SRAM
     - R0
     - 40.500
     - 36

Plane 6, the one on track, raised no error. An off-track pin needs a jog on M4 next to its neighbours' wires, and in the pin channels full of hold buffers the router found none.

The fix belongs to the floorplan: snap each macro's y origin down to a multiple of 48 nm after the row snap (``set y [snap_down $y 0.048]`` in ``put``). That moves no macro by more than 42 nm, keeps the flush macros inside the core, and puts every pin of either orientation on an M4 track. A build copy with only that line changed was run from the floorplan to detailed route to test it (``route_trial.rst``).
