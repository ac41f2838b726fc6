First back-end trial, run B1
============================

B1 took both partitions from their placed databases of the current RTL
(the netlists of run P4's flow) through scan stitching, the clock tree and
global routing, with the scripts flow/scan_stitch.tcl, flow/cts.tcl and
flow/route.tcl at six threads. It is the start of the full pass and stops
short of it: detailed routing was still in its first iterations when this
record was written, so there is no GDS, no final database and no sign-off
run of it yet.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS at SS (ps)
     - Hold at FF (ps)
     - clk insertion at SS (ps)
     - Overflow
     - Clock-tree cells
   * - hsr_slice
     - clock tree
     - 6.2
     - 1.9
     - 417 to 480
     -
     - 1,089
   * - hsr_slice
     - global route
     - 6.3
     - 4.8
     -
     - 0
     -
   * - hsr_coarse
     - clock tree
     - 2.6
     - -0.1
     - 354 to 398
     -
     - 174
   * - hsr_coarse
     - global route
     - 5.5
     - 6.7
     -
     - 0
     -

Global routing left no overflow on either level::

  Total           967786        341140           35.25%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 244780 um

Scan stitching built one chain per clock domain and level, in columns by
location, ending on no synchronizer's first stage::

  chain 0 clock clk flops 4988 link_wire_um 6691
  chain 1 clock ring_clk flops 116 link_wire_um 236

The SRAM clock pins are driven by their own buffer chains, timed to an
arrival just ahead of the registers' mean, because the tree builder put them
on a macro tree well ahead of the registers. The project's check of skew
with the SRAM pins counted gave 280.9 ps in the slice and 164.7 ps in
hsr_coarse on an earlier round of this run (95.2 and 74.3 ps over registers
alone), over the 100 ps limit, so the SRAM arrivals still need work.

A first detailed route of the slice was stopped after 26 minutes at 80% of
its first iteration with 4,589 violations, and the back end was run again
from the clock tree. The routed results, the GDS and the first whole
sign-off run are open.
