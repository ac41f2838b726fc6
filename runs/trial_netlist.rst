Trial netlist, run P4
=====================

P4 rebuilt every level from a clean checkout of commit 6e69345: synthesis,
floorplan with the scan swap, power grid, placement and repair for both
partitions, their placed views (LEF, Liberty at SS and FF), then the top with
the partitions as blocks. Every stage ran at four threads, and the figures
equal those of the same flow run before it in the working tree.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells synthesized
     - Cells placed
     - Utilization
     - WNS / TNS at SS (ps)
     - Hold at FF (ps)
     - SLVT share
   * - hsr_slice
     - 127.44 x 72.36
     - 21,169
     - 26,182
     - 52.4% before repair, 55.6% after
     - 7.0 / 0
     - 9.8
     - 3.1%
   * - hsr_coarse
     - 40.608 x 152.28
     - 12,428
     - 16,907
     - 51.6% before repair, 56.6% after
     - -8.4 / -32.0
     - 10.4
     - 5.2%
   * - adige_hsr
     - 313.2 x 160.38
     - 5,664
     - 8,906
     - 19.7% of its channels
     - 2.4 / 0
     - 9.8
     - 1.7%

Each level is within 45 ps (5%) of the period. The worst path of hsr_coarse
starts at bank 0's read data::

  g_bank[0].u_sram.u_macro/rdata_out[51] (fakeregfile_128x64)   239.8
  ...
  c3_coverage[12]_reg/D (SDFHx1_ASAP7_75t_R)                     848.3
  library setup time                                              -42.1
  slack (VIOLATED)                                                 -8.4

The top's worst path is +2.4 ps. The
floorplan check passed 15 of 15 items on each level, among them pin sides,
SRAM orientation and halos, routing layers (M6 in the partitions, M7 at the
top) and every flop a scan flop::

  PASS utilization: 55.6% after placement, allowed 49 to 62%
  PASS scan_flops: 5104 scan flops, 0 others
  check_floorplan: 15 passed, 0 failed

Top channels are 6.05 um (west), 11.66 um (east), 7.56 um (middle) and
8.10 um (north), all within 12 um. Clocks are ideal in this run, and the
partition views carry no clock tree, so the top's slack leaves out paths
inside the partitions. Clock tree, routing, IR drop and skew were not part of
P4.
