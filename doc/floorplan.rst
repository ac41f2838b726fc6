Floorplan and placement
=======================

Adige-HSR is built as a top with five hardened partitions: one hsr_coarse
and four copies of hsr_slice. Quads flow west to east through abutted
partition edges, so the top routes no data between hsr_coarse and the west
slices, or between the slices of a row. The top's own logic sits in four
narrow channels around the partitions. Sizes below are in um, and every
level is built with the flow in flow/ (``make place-<level>``).

Sizes
-----

Each partition is sized for 52% utilization, counted as standard cells,
taps and SRAMs over the core of the placed database, after placement repair
(port buffers, tie cells, setup and hold repair) and before the clock tree.
Each fakeregfile_128x64 is 8.36 x 33.6 (280.9 um2).

The first outlines came from the synthesized cell area and the area that the
scan swap adds (an SDFHx1 is 0.0729 um2 larger than the DFFHQNx1 it
replaces), which gave 52.4% and 51.6%. Placement repair then added about 7%
of cell area, so run P4 placed the slice at 55.6% and hsr_coarse at 56.6%.
At RTL freeze the widths were scaled by those figures over 52% and rounded
to the 0.432 grid, with the heights kept. hsr_coarse grew by about 1,400 cells at
freeze, when each tile bank got its own tag and depth test, and was widened
once more for them:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed cells
     - Cell area (um2)
     - SRAMs (um2)
     - First outline
     - Outline at freeze
     - Utilization at freeze
   * - hsr_slice
     - 21,174
     - 26,020
     - 3,623
     - 1,405
     - 127.44 x 72.36 (55.6%)
     - 136.512 x 72.36
     - 51.7%
   * - hsr_coarse
     - 13,754
     - 18,190
     - 2,426
     - 1,124
     - 40.608 x 152.28 (56.6%)
     - 45.792 x 152.28
     - 52.0%

The freeze figures come from run F1 (runs/full_pass.rst), the first
placement at the new outlines. The core of a partition is its outline less
one row (0.27) at the north and south edges, where the outer rails take
their vias. The heights follow from the SRAMs and from the abutment:

- hsr_slice is 72.36 high (268 rows), the nearest height of the form
  2.16 k + 1.08 to the planned 72 that a mirrored slice needs to keep its
  rails and M4 pins on the top's grid. The SRAM row takes 33.6 of it and the
  pin bands and logic below it the rest.
- The middle channel is 7.56, the value nearest 8 that brings the north row
  back onto the 2.16 grid. hsr_coarse spans both slice rows and the middle
  channel, 2 x 72.36 + 7.56 = 152.28 high. The SRAM column with its halos
  must leave rows of at least 14 on both sides, which needs at least
  2 x 14 + 2 x 2 + 8.36 = 40.36 of width.

Widths are multiples of 0.432 and block positions in the top multiples of
0.432 in x and 2.16 in y, which keeps sites, rows and the M1 to M5 tracks of
all levels aligned. The top is then 6.048 + 45.792 + 2 x 136.512 + 11.664 =
336.528 wide and 152.28 + 8.1 = 160.38 high, 2.10 to 1.

hsr_slice
---------

The five SRAMs sit in one row along the north edge, flush with it, each
with a 2 um halo. Their signal pins face the logic:

.. list-table::
   :header-rows: 1

   * - SRAM
     - x
     - Orientation
     - Pins face
   * - scoreboard 0
     - 0
     - R180
     - east, into a 20 um channel
   * - scoreboard 1
     - 28.36
     - MX
     - west, into the same channel
   * - FIFO 0
     - 91.432
     - MX
     - west, into the kill array
   * - FIFO 1
     - 99.792
     - R180
     - east, into a 20 um channel
   * - FIFO 2
     - 128.152
     - MX
     - west, into the same channel

The scoreboard logic fills the west channel and the band under it, the
kill array the area between the scoreboard and the FIFO macros, and the
FIFO read path the east channel. The flips are MX and R180 rather than R0
and MY because a macro flush against the north edge starts at 38.76, which
puts R0 pins half a track off the M4 grid.

Data pins are on M4 in two bands in the south half of the west and east
edges, one pin every 0.096:

.. list-table::
   :header-rows: 1

   * - Band (y)
     - West
     - East
   * - 2.0 to 17.3
     - through_in[159:0]
     - quad_out[159:0]
   * - 18.4 to 33.9
     - quad_in[162:0]
     - through_out[162:0]

Each east pin is level with the west pin that it feeds in the next slice, so
the slices of a row abut without top wiring. through_in[162:160] carry the
class bits, which the east slice of each row gets tied off at the top. They
sit on the south edge with the clock, reset, advance, ring, scan and
slice_id pins (M5), which all face the middle channel once the south row is
mirrored. The clock pins are in the middle of the edge, ring and scan inputs
at the west end and the outputs at the east end.

An abutted output has 30% of the cycle from its register to the pin. The
registers that drive east-edge outputs (the exit register and the through
lane), with their QN inverters and port buffers, are therefore fenced into
a 10 um strip along the east edge. The through lane runs along the south half
of the slice, from its input band in the west to this strip.

hsr_coarse
----------

The four SRAMs stand in one column at x = 16.128, banks 0 and 1 flush with
the north edge (MX) and banks 2 and 3 flush with the south edge (R0). Their
pins face west, toward the lookup and tile-update logic. The 17.9 um gap
between the pairs lies level with the middle channel and carries the quads
across on M2 and M4. Rows are 14.1 wide west of the column and 19.3 wide
east of it. The output registers are fenced into an 8 um strip along the east edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west (M4)
     - stamp_in, stamp_in_valid, one every 0.24, from north to south quad 0,
       quad 1, header and valid, quad 3, quad 2
   * - east (M4)
     - quad_out, each level with the slice pin that it feeds: quads 0 and 1
       with u_slice0 above the middle channel, quads 2 and 3 with the
       mirrored u_slice2 below it, and the class bits of quads 1 and 3 inside
       the middle channel
   * - north (M5)
     - clock, reset, advance, ring and scan west of the SRAM column,
       tile_upd_in and tile_upd_in_valid east of it

The control pins face the north channel, which carries the clock, reset,
advance and tile-update bus from the top.

adige_hsr
---------

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - y
     - Holds
   * - west strip
     - 0 to 6.048
     - full height
     - stamp port registers, stamp_ready
   * - u_coarse (R0)
     - 6.048
     - 0
     -
   * - u_slice2, u_slice3 (MX)
     - 51.84, 188.352
     - 0
     - south row
   * - middle channel
     - 51.84 to 324.864
     - 72.36 to 79.92
     - clock trunk, advance and reset fanout, ring, class bits of quads 1 and 3
   * - u_slice0, u_slice1 (R0)
     - 51.84, 188.352
     - 79.92
     - north row
   * - north channel
     - full width
     - 152.28 to 160.38
     - clock entry, advance, reset, scan, ring, tile-update bus westward
   * - east strip
     - 324.864 to 336.528
     - full height
     - dispatcher, credit unit, lane registers

Mirroring the south row keeps its rails and its M4 pins on the top's grid,
because the slice is an even number of rows high and 72.36 lies half an M4
pitch off the 0.048 grid. Stamp pins are level with the hsr_coarse stamp pins
across the west strip. The dispatch lanes of each slice row leave through
the east edge in the order of the slice pins that feed them, spread over
the edge from the die's south edge to the control pins (lanes 2 and 3) and
from there to the tile-update pins (lanes 0 and 1), about 0.22 and 0.18
apart. Level with the slice pins, both registers of a bit had to stand
beside its pins in an east strip that holds only about 1.3 um2 for each
um2 they need, so placement moved them along the strip and both their
input and output wires followed: the strip's columns needed about 300 M3
tracks where the global router had 291 (runs R1 and E4, Back end, M7 over
the partitions).
Spread, only the wire between a bit's two registers runs along the strip.
tile_upd_* use the north end of the east edge, with
their port registers at the top of the east strip. A placement blockage
keeps the 30 um of the north channel beside them free for the later
revision, whose tile-update pins move to the east half of the north edge. clk and rst_n enter in the middle of the north edge, scan to
the west of them and the ring to the east.

The west strip meets the rest of the top only through the north channel,
since hsr_coarse covers M1 to M6 between the strip and the middle channel.
The stamp port's clock gate, the strip's only clock sink, is therefore
fixed in the north channel's second row from the top at x = 1.512, so that
the top's tree reaches it from the north channel, and a BUFx12 of the tree
stands beside it to drive its branch down the strip (Back end, West strip
clock).

Power
-----

Every level has M1 and M2 followpins, 0.12 M5 straps and 0.288 M6 straps at a
5.4 pitch. A partition's M6 straps are its supply pins. The SRAM rails are
horizontal on M4 and take vias from every M5 strap that crosses them. The
top adds 0.544 M7 straps over the whole die, which drop onto the partitions'
M6 pins. The top's M5 and M6 straps stop at the partitions' obstructions
and serve the channels. The M6 to M7 cuts are pitched at 0.34 to keep the
deck's via spacing. Every cell, SRAM and partition is tied to VDD and VSS
by global_connect after each stage that adds cells.

Each channel of the top has straps of its own, with a full stack from M2 to
M5 on every rail and V5 and V6 arrays at every strap crossing:

- The west strip has its own M5 pair, VSS at x = 3.3 and VDD at 3.492. The
  pair at the die edge loses its M4 stacks over the stamp pins to the pin
  clearance of the global route, and the next pair lies in hsr_coarse's
  halo. The strip's M6 straps carry the new pair to the M7 straps at the
  die edge.
- The north and middle channels and the east strip keep the core pattern,
  which puts two M5 pairs in the east strip. pdngen takes the partitions'
  halo for their grid when the grid is defined and stops the core straps
  there. The outer rails of the north and middle channels lie on the
  halo's edge, so the grid is defined with the halo's north and south
  sides at zero, and the halo is restored after pdngen.

The IR tool draws a partition's current at the middle and at both ends of
each of its M6 pins. The M7 pitch is therefore 11.412, a twelfth of the
136.944 between the slices' centre lines, with VSS at an offset of 5.768
and VDD 0.64 east of it. A VDD strap then runs over the centre line of every
slice, over each gap between slices, where it reaches the ends of both
slices' pins, and 0.29 east of hsr_coarse's centre line. The pattern stops
at the slices' east edge, and each strip has an M7 pair over its own M6
straps, at x = 1.0 in the west strip and centred on the east strip.

The top's share of the static drop is 1%. The east strip draws the most
current (6.7 mA), and the west strip's 3.9 mA needs one pair of 0.12 straps,
because the vias of each stack take most of the drop. Run I2 (Static IR
drop of the top) gives at most 4.3 mV in the channels and 4.8 mV at the
partitions' pins.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - floorplan and scan swap
     - flow/floorplan.tcl, flow/scan_swap.tcl
     - 2_floorplan.odb, scan_swap.rpt
   * - power grid
     - flow/pdn.tcl
     - 3_pdn.odb
   * - placement
     - flow/place.tcl
     - 3_5_gpl.odb, 4_place.odb, reports/
   * - partition views
     - flow/views.tcl
     - views/<level>.lef, <level>_ss.lib, <level>_ff.lib

Each stage reads the previous checkpoint under build/<level>/ and reruns
when the content of one of its inputs changes (scripts, level settings,
netlist, SDC, partition views). Kit files are read where they lie. Every
OpenROAD session runs four threads, so two levels can run side by side
within the eight that we use.

The scan swap replaces every DFFHQNx1 with an SDFHx1 of the same name, with
SE on scan_en and SI on a tie-low net until the chains are stitched after
global placement. Placement is timing driven at SS with the SS and FF
Liberty loaded. Synthesis buffers are removed, every port gets a buffer,
and repair_design, then repair_timing for setup and then for hold (10 ps of
margin) run before the final legalization. Scan flops may be sized up and
any cell may move between RVT, LVT and SLVT. Tie cells are spread with at
most 16 loads each.

Views are written from the placed database, one corner a session, from the
SDC with ``::timing_view`` set, which leaves the driving cell off the clock
ports.

Checks
------

``make ci-flow-check`` places hsr_slice globally and runs two scripts on
3_5_gpl.odb. scripts/ci_flow_check.tcl fails on any STA message while the
SDC is read (an object that matches nothing above all), on a check_setup
finding, on an output or data input in the unconstrained path group, on a
macro that is unplaced, outside the die, off the manufacturing grid,
rotated, overlapping another macro or over a row, on a supply pin that is off
VDD or VSS, on an SRAM rail without a grid via, and on check_power_grid.

scripts/check_floorplan.tcl holds a database and the level's settings to
targets of its own: the settings' top layer and the database's routing
layer (M6 in partitions, M7 at the top), pins and supply shapes below it,
every port on its interface's edge, macros fixed and unrotated, SRAM pins
facing a free strip of the core and on the M4 tracks, a halo on every SRAM
with no row in it (and no cell, once legalized), utilization within 3 points
of 52% before timing repair and at most 62% after, every flop an SDFH and
every SE fed from scan_en. ``make check-floorplan-<level>`` runs it on
4_place.odb.

Both scripts end with a line 'N passed, N failed' and exit non-zero on a
failure, a missing file or a Tcl error. ``make ci-flow-check`` then writes
faulty copies of its inputs with scripts/ci_bad_inputs.tcl (scoreboard 0
flipped to face the die edge, FIFO 2 pushed 2 um onto FIFO 1 with its VDD
pin taken off the net, an SDC with a constraint on a missing port, an
output without a delay and ring_clk deleted, and a settings file with M7 as
the slice's top layer) and requires each check to fail on them with the
expected findings.

Results
-------

After placement, with ideal clocks, the SDC's uncertainty and derates, and
the scan flops and clock gates in:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Utilization
     - Cells
     - WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
   * - hsr_slice
     - 127.44 x 72.36
     - 55.6%
     - 26,182
     - +7.0 / 0
     - +9.8
   * - hsr_coarse
     - 40.608 x 152.28
     - 56.6%
     - 16,907
     - -8.4 / -32.0
     - +10.4
   * - adige_hsr
     - 313.2 x 160.38
     - 19.5% of the channels
     - 8,957
     - +7.2 / 0
     - +9.9

Cells count everything but taps and macros, including about 320 tie cells
for SI in the slice and 210 in hsr_coarse. The worst hsr_coarse path starts
at the read data of bank 0, whose pins at the north end of the column are
60 um from the bank multiplexer, and runs through the tag and depth compare
to c3_coverage. The first slice placement missed by 53 ps on the east-edge
outputs, whose registers the placer had left in the west, where their
clock gates are. The port register fence brought them to +7.

Open items
----------

- Sizes come from the RTL of this writing. The utilization check flags a
  level that drifts more than 3 points from 52%.
- SI is tied low and shift mode is not yet timed. After stitching, hold is to
  be repaired with scan_en free.
- Clocks are ideal. Partition views written now carry ideal latencies and
  serve only for the top's trial placement.
- The kit's FF Liberty for RVT SIMPLE cells has other timing groups on the
  XOR, XNOR and half-adder cells than the SS one (STA-1111), so hold on those
  arcs at FF is to be read with care.
- 43 M4 rails of the slice SRAMs get no via from the M5 strap nearest their
  pin edge (PDN-0110). Every rail takes vias from the other straps, but the
  static drop is not yet analyzed.
- Abutted pins are joined by touching. Routing has yet to show that the top
  sees them connected.
- On the top, scripts/ci_flow_check.tcl reports the partitions' scan_in pins
  as unconstrained, since the unstitched chains leave no arc in the views,
  and rst_n and ring_rst_n without an input delay, since the SDC bounds them
  by set_max_delay. CI runs the script on hsr_slice only.
- Placed views and the final views of the back end share
  build/<level>/views/. The top must be placed again from the final ones.
