hsr_slice placement, runs P1 and P2
===================================

P1 was the first placement of the slice on its designed floorplan, from the
netlist of commit eedf91f, with scan flops, clock gates, OCV and uncertainty
in. It missed the clock at SS::

  setup_wns_ss_ps -53.3
  setup_tns_ss_ps -328.6
  hold_wns_ff_ps 8.0

The failing endpoints were the slice's east-edge outputs (quad_out and
through_out). Their budget is 30% of the cycle from register to pin, since
the next slice's input register takes the rest across the abutted edge. The
placer had put the exit register and the through lane in the west, beside
their clock gates and the FIFO read logic, so every output crossed the
127 um slice after its register.

The fix was to fence the registers that drive the east edge, with their QN
inverters and port buffers, into a 10 um strip along that edge, and to let
repair size up scan flops. P2, on the same netlist, met timing.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Cells
     - Area (um2)
   * - P1
     - -53.3
     - -328.6
     - 8.0
     - 26,973
     - 3,713
   * - P2
     - 4.4
     - 0
     - 9.5
     - 26,966
     - 3,701

Before P1, a placement of the slice RTL in a scratch floorplan had shown the
scoreboard's R2 stage at -81 ps, with the index and tag compares against the
two writes in flight in series with the depth compare. Those compares were
moved into R1 and registered, and only the compare against the SRAM data
stays in R2. Clock tree and routing were not part of these runs.
