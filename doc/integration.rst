Adige-HSR integration notes
===========================

Adige-HSR is the hidden-surface-removal window of one shader cluster. It
takes one stamp a cycle from the rasterizer on the west edge, sends the
surviving quads east on four credited lanes, and takes tile updates from
the late-depth unit. It is delivered as one hardened top (adige_hsr) that
holds one hsr_coarse and four hsr_slice partitions, in two revisions: the
base and the ECO revision, which follows the later cluster floorplan. The
revisions differ only in the top's port budgets and the place of the
tile-update pins. The partitions are the same in both.

Figures below name the run that measured them: S21 (``make signoff``
from a clean clone of commit 57663da, with the ECO revision built again in
its own build at commit c92f469, runs/release_102.rst) for the levels of
both revisions and the flat timing of release 1.0.2, E0 for the timing of
the ECO budgets on R9's database and E3 for an earlier build of the ECO
revision from a scratch copy (see the specification, ECO revision).
Release 1.0.2 keeps the ports, pins, budgets and clocks of release 1.0 and
changes the counter reads after a ring reset (`Resets`_).

Ports and budgets
-----------------

Budgets are the external share of the cycle at the pin, counted from the
mean clock arrival at the top's registers (input and output delay). Every
input is timed with a BUFx4_ASAP7_75t_R driver and every output with a
4 fF load. Hold budgets are 0 on every port. In shift, every port takes 40%
of its clock in both revisions.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Pins, base
     - Pins, ECO
     - func, base
     - func, ECO
   * - stamp_valid, stamp_data[559:0]
     - in
     - clk
     - west, M4
     - west, M4
     - 40% (364 ps)
     - 55% (500 ps)
   * - stamp_ready
     - out
     - clk
     - west, M4
     - west, M4
     - 40% (364 ps)
     - 40% (364 ps)
   * - disp_valid[3:0], disp_quad[639:0]
     - out
     - clk
     - east, M4
     - east, M4
     - 40% (364 ps)
     - 50% (455 ps)
   * - credit_return[3:0]
     - in
     - clk
     - east, M4
     - east, M4
     - 45% (409 ps)
     - 45% (409 ps)
   * - tile_upd_valid, tile_upd_data[45:0]
     - in
     - clk
     - east edge, north end, M4
     - north edge, east half, M5
     - 45% (409 ps)
     - 45% (409 ps)
   * - ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0]
     - in, out
     - ring_clk
     - north, M5
     - north, M5
     - 40% (4 ns)
     - 40% (4 ns)
   * - scan_en
     - in
     - clk, ring_clk
     - north, M5
     - north, M5
     - 40%
     - 40%
   * - scan_in[11:0], scan_out[11:0]
     - in, out
     - even bits clk, odd bits ring_clk
     - north, M5
     - north, M5
     - 40%
     - 40%
   * - clk, rst_n, ring_clk, ring_rst_n
     - in
     -
     - north, M5
     - north, M5
     -
     -

rst_n and ring_rst_n are asynchronous. Each is bounded to 909 ps from the
pin to the first stage of its synchronizer and has no hold check. In the
ECO revision the tile-update pins lie on M5 from x 302.028 um
(tile_upd_valid) to 324.684 um (tile_upd_data[45]) in bit order, at least
0.48 um apart. eco/move_tile_pins.tcl lays them from the east end and
skips every M5 track within 0.12 um of a supply strap of the north
channel, 12 tracks in all on the base of run S8; runs S6 and S8 had them
one every 0.48 um from x 302.652 um, three of them right above VSS straps,
and S8's round left router markers there. The pin order of every level
and revision is kept in the pin order lists under runs/pins/, written by
``make pin-order`` from S15's final databases.

Slack at the port groups that the revisions change, in func, on the
routed top with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, base budgets, E0 (ps)
     - Setup at SS, ECO budgets, E0 (ps)
     - Setup at SS, ECO revision, E3 (ps)
     - Hold at FF, E0 and E3 (ps)
   * - stamp_valid, stamp_data
     - +110.0
     - -26.4 (one path, into stamp_taken_reg)
     - +27.8
     - +63.6, +13.2
   * - disp_valid, disp_quad
     - +314.0
     - +223.1
     - +223.1
     - +39.7, +38.7
   * - tile_upd_valid, tile_upd_data
     - +201.4
     - +201.4 (pins not moved)
     - +178.9
     - +8.9, +14.2

In S21 the ECO revision's worst setup at SS is +46.3 ps and its worst
hold +10.2 ps at FF, both from sign-off; under the ECO's budgets the base's
final database read -74.5 ps at SS before the revision's repair, which
swapped four cells to a faster threshold, two of them on the stamp_valid
delay chain, and added two hold buffers in front of stamp_out_valid_reg.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Uncertainty (setup, hold)
   * - clk
     - 909 ps
     - 10 ns
     - 27 ps, 8 ps
   * - ring_clk
     - 10 ns, asynchronous to clk
     - 10 ns
     - 27 ps, 8 ps

clk and ring_clk enter at the middle of the north edge. The top balances
its own tree against the partitions' insertion delay. Arrivals at the top's
registers from the clk and ring_clk pins (S21, flat timing on the final
netlists and SPEF of every level, func):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - clk
     - SS
     - 613.1
     - 628.0
     - 654.6
   * - clk
     - FF
     - 292.6
     - 301.1
     - 326.7
   * - ring_clk
     - SS
     - 329.7
     - 335.8
     - 362.6
   * - ring_clk
     - FF
     - 152.1
     - 155.6
     - 175.6

Over the registers of every level together, clk arrives from 582.6 to
667.0 ps at SS, a skew of 84.4 ps (59.9 ps at FF, 268.2 to 328.1 ps),
against the 100 ps target; the 48 SRAM clock pins arrive from 584.7 to
638.1 ps at SS, inside that window. The level means at SS lie from 619.2
ps (u_slice0) to 628.3 ps (u_slice3), the top's own at 628.0 ps, and each
level's own window is within the specification's 80 ps (slices 75.2 to
75.3 ps, u_coarse 52.3 ps, the top 41.5 ps). The ECO revision keeps the
tree: its final report gives the top's registers 613.1, 628.0 and 654.6 ps at SS
(earliest, mean, latest) and 292.7, 301.1 and 326.8 ps at FF (S21).

Resets
------

Both resets are active low and asynchronous, and each is synchronized in
the top by two flops. A core reset (rst_n) must be low for at least eight
consecutive rising edges of clk, and a ring reset (ring_rst_n) for at least
four of ring_clk.

- A core reset alone flushes the pipeline and zeroes the lane credits, the
  epoch and the counters. It loads the tile-update guard, so tile updates
  are dropped for at least 2,048 cycles (R_MAX) after it. stamp_ready stays
  low until credits are returned. The ring keeps its enables and packets.
- A ring reset alone returns the enables to their defaults (set), empties
  the ring registers and idles the ring. The core keeps running, and its
  counters keep counting. After it, and so after power-up, a counter read
  whose header reaches its node at q+7 or earlier returns 0, where q is the
  first or second rising edge of ring_clk after ring_rst_n rises; from q+8
  a read returns a count taken after the reset.
- With r the first rising edge of clk that samples rst_n low and h the
  first that samples it high again, stamp_ready is low from r+3, so no
  stamp is accepted at or after r+4. tile_upd_valid and credit_return
  sampled at edges r+3 to h+3 are ignored.

First credit return
~~~~~~~~~~~~~~~~~~~

The lane credit counters are zero after reset, and the receiver returns its
full capacity, at most one credit a cycle on each lane. The credit unit
counts returns from edge h+4. Because rst_n is asynchronous, h is the first
or the second rising edge after the rise, so the receiver's first return
must be sampled no earlier than the sixth rising edge of clk after rst_n
rises. A return
sampled earlier is lost until the next core reset. The capacity of each
lane must not exceed 63, and full throughput needs a capacity of at least 7
plus the receiver's own extra return delay.

Latency
-------

Every quad takes exactly 139 advances from the edge that accepts its stamp
to the edge that loads it into the lane register. Without backpressure the
quads of a stamp sampled at rising edge t are presented on disp_quad after
edge t+138 and sampled by the receiver at edge t+139. The attribute delay
line beside the window must match this fixed latency of 139 cycles. A stall
(no advance) holds every stage, so the latency in cycles then grows by the
stalled cycles and stays 139 advances.

Power
-----

Supplies are VDD and VSS. The top's supply pins are its M7 straps, 31 of
each net, 0.544 um wide: 29 at an 11.412 um pitch over the partitions, with
a VDD strap over every slice's centre line, and one pair in each of the
west and east strips (the floorplan notes give the positions). The
cluster's grid must reach them from above. The 3% static drop is split 1% for
the top and 2% for each partition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power on the workload, func, TT
     - 268.0 mW at the top; 54.1 mW for each slice and 43.0 mW for
       hsr_coarse in their own runs
     - S21, sign-off runs
   * - static drop, partitions
     - 0.98% (hsr_slice) and 0.72% (hsr_coarse) at the worse rail, within 2%
     - S21
   * - static drop, top
     - 0.68% at the worse rail, within 1%
     - S21

Scan and modes
--------------

The modes are func (scan_en held at 0) and shift (scan_en at 1, both
clocks at 100 MHz). Each placed level has two chains, one on clk and one
on ring_clk. The flops are ASAP7 SDFH cells, whose scan output is their
QN, so every chain inverts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Flops (clk, ring_clk)
   * - scan_in[1:0], scan_out[1:0]
     - top
     - 2,062, 135 (S21)
   * - scan_in[3:2], scan_out[3:2]
     - u_coarse
     - 3,247, 149 (S21)
   * - scan_in[5:4] to scan_in[11:10]
     - u_slice0 to u_slice3
     - 4,988, 117 each (S21)

The even chain of each pair is clk and the odd one ring_clk. A scan shift
simulation of every chain on each level's final netlist passes. The ECO
revision adds no flop and leaves the chains as they are.

Open items
----------

These items of the pending list are open after run S21 (signoff/pending
gives them in full):

- The clocking budget at FF: hold across every boundary in flat timing is
  +5.35 ps, but the views' hold error at the partitions' pins, which the
  extra hold uncertainty of 12 and 14 ps must cover, has not been measured
  path by path. The budget at SS is met.
- Mutants that survive signoff's draws, with the reasons in the pending
  list.

The insertion-delay and skew figures above are those of the runs that
they name. For S21's partitions sign-off reports a clk arrival at SS of
400.2 ps (hsr_slice) and 329.5 ps (hsr_coarse), and a clock skew of
70.4 ps and 58.0 ps; for the top 586.7 ps and 42.0 ps, and for the ECO
revision 42.1 ps of clock skew with the same tree.
