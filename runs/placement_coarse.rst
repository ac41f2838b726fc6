hsr_coarse placement, run P3
============================

P3 placed hsr_coarse on its designed floorplan (40.6 x 152.3 um, four SRAMs
in one column) from the netlist of commit eedf91f::

  setup_wns_ss_ps -0.3
  setup_tns_ss_ps -0.3
  hold_wns_ff_ps 10.4

An earlier placement of the unit in a scratch floorplan had found three long
paths in the RTL, each fixed there before P3:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack before (ps)
     - Fix
   * - nearest covered depth of a quad
     - -300
     - six pairwise compares in parallel, then a select
   * - 32-bit event counters of the ring node
     - -263
     - two 16-bit halves with a registered carry
   * - SRAM half-word write mask
     - -536
     - masks registered for each bank

The worst path left runs from bank 0's read data through the tag and depth
test into the C3 coverage register. Bank 0 sits at the north end of the SRAM
column, about 60 um from the bank multiplexer. Clock tree and routing were
not part of this run.
