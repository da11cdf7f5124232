Detailed route of the 105.7 x 156.1 um partition
================================================

The first detailed route stopped on SRAM pins off the M4 track grid (``route_offtrack_pins.rst``). With the floorplan of commit db2ea3f every macro origin lies on that grid, and the run at commit f16cb15 (``make part-route``, 8 threads) routed ``llr_part`` on M2 to M6 with no violation left. Pin access gave no DRT-0419 warning this time.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1949.      (after the 2nd iteration)
   [INFO DRT-0199]   Number of violations = 2.         (6th)
   [INFO DRT-0199]   Number of violations = 0.         (7th)
   Total wire length = 240415 um.
   Total number of vias = 352872.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - detailed route
   * - router violations
     - (overflow 0)
     - 0
   * - standard cells (no fill or decap)
     - 35,563 cells, 4,484.6 um2
     - same
   * - utilization
     - 46.3%
     - 46.3%
   * - setup WNS at SS / hold WNS at FF
     - +10.1 ps / +5.3 ps (global-route parasitics)
     - not measured yet

The detailed route took 66 minutes on 8 threads, with another route sharing the machine. Fill, GDS, views, extracted timing and the ``signoff run`` of this database are still to do. Check_antennas found nothing, as expected with a technology LEF that has no antenna rules.
