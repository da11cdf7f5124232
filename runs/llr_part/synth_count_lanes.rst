Partition size against COUNT_LANES
==================================

The first synthesis of ``llr_part`` at the planned 64 counting lanes gave 31,859 cells against the specification's estimate of 24,000 for the base partition. Most of the excess sits in ``lane_path``, whose 16 category population counts grow with the lane count, so we synthesized the two other lane counts that divide 64 with the same script (``flow/scripts/synth.tcl``, LVT and SLVT, ABC mapping for 888.8 ps at SS) on a build copy of ``rtl/part/llr_part.sv`` with only ``COUNT_LANES`` changed.

.. list-table::
   :header-rows: 1

   * - COUNT_LANES
     - logic cells
     - flops and clock gates
     - cells
     - standard-cell area (um2)
     - count pass (cycles)
   * - 64
     - 26,255
     - 5,604
     - 31,859
     - 4,222
     - 256
   * - 32
     - 23,601
     - 5,177
     - 28,778
     - 3,756
     - 512
   * - 16
     - 21,963
     - 4,958
     - 26,921
     - 3,514
     - 1,024

Sixteen lanes come nearest the estimate and are still 12% over it, so the RTL was set to 16 lanes (commit f7e928f) and the planned partition size is corrected to the measured figure in the specification. The count pass then takes 1,024 cycles, which the specification allows, and a seven-read retry stays within its bound of 4,928 cycles (3,584 input, 256 merge, 1,024 count and the overhead).

The runs were made at commit 5fa1996 (64 lanes, ``build/llr_part``) and on build copies of that commit for 32 and 16 lanes (``build/lanes``).
