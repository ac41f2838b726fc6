Static IR drop of the top, runs I1 and I2
=========================================

The sign-off run on the routed top of run R9 failed its static IR check.
The specification gives the top 1% of the supply, and the IR tool reported
for VDD and VSS::

    Worstcase voltage: 2.14e-01 V
    Worstcase IR drop: 4.86e-01 V
    Percentage drop  : 69.44 %

    Worstcase voltage: 4.90e-01 V
    Worstcase IR drop: 4.90e-01 V
    Percentage drop  : 69.97 %

The worst nodes were in the west strip (FILLER_262_84 at 4.914, 71.28 um
read 0.214 V). Run I1 traced the drop through the grid of R9 and rebuilt the
top's grid with the new flow/pdn.tcl on a scratch copy of the same
database.

How I1 was run
--------------

We used OpenROAD's analyze_power_grid (26Q2, two threads) with the sheet
resistances of the sign-off deck, VDD at 0.7 V and the instance powers of
R9's sign-off run, set on each instance. The 32 M7 straps of each net were
the only sources. pdngen also makes pins of the rail and M6 strap ends at
the die edge, and these were dropped. On R9's 6_final.odb this reproduces
the sign-off's figures to the last digit.

For the new grid, the top's VDD and VSS special wires and pins were removed
from a copy of 6_final.odb, while the partitions' grids stay in their views.
The new flow/pdn.tcl was then run on that copy. The pin clearance of the
global route step was applied to the result as that step applies it at the
top, and the analysis was run on what remained. The cell powers are R9's
(9.04 mW in the top's own cells and 261.2 mW in the partitions).

Diagnosis
---------

We followed the rails from the worst nodes to the first full stack in each
channel. The M6 straps and the M7 straps were sound. Every crossing of a
channel M6 strap with an M7 strap has its V6 array (30 per net in the west
strip and in the north channel, 26 in the middle channel and at least 30 in
the east strip), and every M5 strap has V5 arrays to the channel's M6. The path broke
between M2 and M5:

- West strip. The rails run from x = 0 to 5.508, where hsr_coarse's halo
  starts. The only M5 pair in the strip stood at the die edge (VSS at 0.24,
  VDD at 0.432). The next pair of the core pattern (5.64 and 5.832) lies in
  the halo and exists only in the north channel. Over the stamp pins
  (y = 8.66 to 143.6) the pin clearance removed the VIA34 and VIA45 of that
  pair, 249 of its 309 VDD stacks and 251 of its 311 VSS stacks. Those
  rails reached M5 only through the 0.09 um M3 strap that the clearance
  lays along the pair, up to 72 um of it at about 7.3 ohm/um.
- North and middle channels. The core M5 straps stopped 0.54 um from the
  partitions. pdngen takes each partition's halo for the partitions' grid
  when that grid is defined, even with -halo of zero. Removing the halo
  after the definition changed nothing, and removing it before the
  definition brought the straps to the rails. The outer rails of both
  channels lie on the halo's edge and are all VDD: y = 152.82 in the north
  channel, and 72.90 and 79.38 in the middle channel. They had no stack and
  were fed over M1 and M2 from the strips, up to 330 um away. Every VSS rail
  was reached.
- East strip. Two pairs of the core pattern (329.64 and 335.04 for VSS)
  give a stack on each of its 296 rails. The pin clearance's windows end at
  x = 336.2 and leave them alone. The strip's 2.97% on VDD came from the
  north channel's outer rail where it enters the strip.

.. list-table:: VDD rails and M2 to M5 stacks (VSS alike)
   :header-rows: 1

   * - Channel
     - Rails
     - Rails without a stack, R9
     - Full stacks, R9
     - Full stacks, I1
   * - west strip
     - 296
     - 249
     - 60
     - 357
   * - north channel
     - 14
     - 1
     - 767
     - 826
   * - middle channel
     - 13
     - 2
     - 561
     - 663
   * - east strip
     - 296
     - 0
     - 592
     - 592

Fix
---

The change is in flow/pdn.tcl and applies to the top only:

- The west strip has an M5 pair of its own, 0.12 um wide at a spacing of
  0.072, with VSS centred at x = 3.3 (``west_strap_x`` in the top's
  settings) and VDD at 3.492. It lies clear of the pin clearance, which
  only touches supply shapes within 2 um of the die edge, and clear of the
  halo. The strip's M6 straps now reach 3.55 and carry the pair to the M7
  straps at x = 0.73 and 1.37.
- The partitions' grid is defined with the north and south sides of each
  partition's halo at zero, and the halo is restored after pdngen, so
  placement still sees 0.54 on every side. The core M5 straps reach the
  outer rails of the north and middle channels.

The pdn stage of the top on a copy of build/adige_hsr/2_floorplan.odb ran
with no warning::

    [INFO PDN-0001] Inserting grid: core
    [INFO PDN-0001] Inserting grid: partitions - u_coarse
    ...
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    STAGE adige_hsr done: 27 s

The old and new flow/pdn.tcl gave identical special wires on copies of the
partitions' floorplans (20,685 shapes in hsr_coarse and 25,095 in
hsr_slice).

Strap sizes
-----------

The budget is 1% of 0.63 V, which is 6.3 mV, against the 7 mV that the IR
tool checks at 0.7 V. The channels draw the following currents at 0.7 V:

.. list-table::
   :header-rows: 1

   * - Channel
     - Cell power (mW)
     - Current (mA)
     - Straps
   * - west strip
     - 2.74
     - 3.92
     - one M5 pair of its own, M6 every 5.4 um
   * - north channel
     - 1.41
     - 2.01
     - M5 pairs every 5.4 um, one M6 pair
   * - middle channel
     - 0.18
     - 0.26
     - M5 pairs every 5.4 um, one M6 pair
   * - east strip
     - 4.71
     - 6.72
     - two M5 pairs, M6 every 5.4 um

In the west strip, each of the 282 VDD rails carries 13.9 uA, and an M6
strap collects ten rails (139 uA) from 2.7 um of M5 on each side. The drop
adds up as follows:

- 0.7 mV along 3.5 um of M2 rail at 46 ohm/um
- 0.3 mV through the stack (VIA23, VIA34 and VIA45, about 20 ohm)
- 0.4 mV along the M5 strap (3.86 ohm/um for a 0.12 strap)
- 0.8 mV through the V5 array (two cuts, 5.9 ohm)
- 0.3 mV along 1.85 um of M6 to the M7 strap (1.32 ohm/um)
- 0.6 mV through the V6 array

This comes to 3.1 mV, against 2.4 mV in I1. Most of it lies in the rail and
the vias, so a wider strap gains little, and one pair of the kit's 0.12
straps leaves half the budget. The other channels keep the core pattern,
whose M6 straps carry at most about 0.24 mA each (east strip).

Results
-------

Worst static drop per channel at 0.7 V, R9 as the sign-off reported it (I1
reproduces it) and I1 with the new grid:

.. list-table::
   :header-rows: 1

   * - Channel
     - VDD, R9
     - VDD, I1
     - VSS, R9
     - VSS, I1
   * - west strip
     - 486.1 mV (69.44%)
     - 2.43 mV (0.35%)
     - 489.8 mV (69.97%)
     - 2.65 mV (0.38%)
   * - north channel
     - 419.8 mV (59.97%)
     - 3.90 mV (0.56%)
     - 4.09 mV (0.58%)
     - 4.09 mV (0.58%)
   * - middle channel
     - 136.8 mV (19.54%)
     - 1.74 mV (0.25%)
     - 1.21 mV (0.17%)
     - 1.21 mV (0.17%)
   * - east strip
     - 20.76 mV (2.97%)
     - 5.03 mV (0.72%)
     - 4.86 mV (0.69%)
     - 4.86 mV (0.69%)
   * - partition pins
     - 7.004 mV (1.001%)
     - 7.004 mV (1.001%)
     - 6.53 mV (0.93%)
     - 6.53 mV (0.93%)

The tool's lines for I1::

    Net              : VDD
    Worstcase IR drop: 7.00e-03 V
    Percentage drop  : 1.00 %

    Net              : VSS
    Worstcase IR drop: 6.53e-03 V
    Percentage drop  : 0.93 %

The maps in runs/images/adige_hsr_ir_before.png and adige_hsr_ir_after.png
show VDD above VSS, with the colour scale ending at 7 mV and magenta above
it. Each partition is filled, faded, with the drop at its pin node.

Partition pins, run I2
----------------------

After I1 the worst node of the top was the VDD pin of u_slice1 and
u_slice3 at 7.004 mV, 0.0006 points over the specification's 1%. Run I2
moved the M7 straps to where the IR tool draws the partitions' current.

We read the tool's model from its SPICE netlist of the grid (write_pg_spice
after analyze_power_grid on I1's database). Each partition's supply pin is
one node, tied through 1 mOhm to one node on every shape of the pin, the
node nearest the shape's middle. The VDD pin of hsr_slice has 314 shapes:
14 M6 straps across the slice, a 32 nm M6 stub at each end of every strap,
and M1 and M2 stubs at the east and west edges, which reach no other
shape. The slice's current is therefore drawn at 42 points on M6, the
middle and both ends of each strap, all joined. The voltage file gives the
node at x = 257.472, y = 100.909, which is the mean position of the 314
attached nodes and not a point of the grid. For u_slice1 in I1::

    R118446 ITermNode_M1_257472_100909 Node_M6_257472_102687 R=1.000000e-03
    R273252 Node_M6_257472_102687 Node_M6_260840_102687 R=4.443889e+00
    R118432 ITermNode_M1_257472_100909 Node_M6_189232_102687 R=1.000000e-03
    R272838 Node_M6_189232_102687 Node_M6_196040_102687 R=8.982778e+00

The middle of each east slice strap was 3.37 um of M6 (4.4 ohm) from the
VDD strap at 260.84, and its west end 6.8 um from the strap at 196.04. The
west slices have a VDD strap 0.09 um from their middle and read 4.6 mV. In
I2 the same nodes drop straight onto M7::

    R273152 Node_M6_257472_102687 Node_M7_257472_102687 R=1.366667e+00
    R272769 Node_M6_189232_102687 Node_M7_189000_102981 R=2.733333e+00

The new pattern is described in Floorplan and placement, section Power.
pdngen puts the first strap of a pair, VSS, at the offset, so VDD lies at
the offset plus 0.64. A pitch of 11.412 alone loses the east strip's VDD
strap off the die and misses the west strip's M6 straps, which end at
x = 3.55. pdngen then added M7 pieces of its own in both strips, so each
strip now has a pair set in flow/pdn.tcl.

I2 was run like I1, with one difference. The route stage's M7 blockage
beside hsr_coarse (x = 51.3 to 51.87) lies under the pair at 51.42 and
52.06, and pdngen cut that pair where the blockage is. The pdn stage runs
before the blockage exists, so I2 removed it from the copy before pdngen.
The M7 straps of I2 match those of the pdn stage on the floorplan shape
for shape.

Options
-------

Each option but I2 was run on R9's routed top as in I1, with the blockage
in place, so u_slice0 reads 4.14 mV on VDD with a pitch of 11.412. The free
M7 tracks count the die's 5,272 M7 tracks that lie more than 88 nm from
every strap.

.. list-table:: Worst static drop at 0.7 V (mV)
   :header-rows: 1

   * - Option
     - VDD, partition pins
     - VSS, partition pins
     - Channels
     - Free M7 tracks
   * - I1, pitch 10.8
     - 7.004
     - 6.532
     - 5.033
     - 4,600
   * - pitch 11.412 alone
     - 4.138
     - 4.792
     - 5.202
     - 4,614
   * - pitch 9.782 (a fourteenth), no extra pairs
     - 4.023
     - 4.682
     - 4.741
     - 4,529
   * - pitch 10.534 (a thirteenth) and a west pair
     - 4.983
     - 6.937
     - 4.226
     - 4,594
   * - 1.088 M7 straps at 10.8
     - 6.730
     - 4.263
     - 5.776
     - 4,074
   * - default V6 arrays on the partitions
     - 4.473
     - 4.249
     - 5.033
     - 4,600
   * - I2, pitch 11.412 and a pair in each strip
     - 3.253
     - 4.792
     - 4.328
     - 4,616

A 1.088 strap is not in the kit's M7 width table, which ends at 0.544, and
it still leaves 6.73 mV. The default V6 array on the partitions' pins has 32
cuts at a 66 nm pitch, 34 nm apart against the deck's 45 nm, so it only
shows that the cuts carry most of the drop. The pitch of 10.534 keeps the
straps away from the partitions' edges and loses the pins' ends, and VSS
reaches 0.99%. The pitch of 9.782 also works but takes 71 more tracks
than I1.

Results, run I2
---------------

.. list-table:: Worst static drop at 0.7 V, mV (% of 0.7 V)
   :header-rows: 1

   * - Node
     - VDD, I1
     - VDD, I2
     - VSS, I1
     - VSS, I2
   * - west strip
     - 2.433 (0.35)
     - 2.433 (0.35)
     - 2.647 (0.38)
     - 2.647 (0.38)
   * - north channel
     - 3.899 (0.56)
     - 3.997 (0.57)
     - 4.089 (0.58)
     - 4.226 (0.60)
   * - middle channel
     - 1.736 (0.25)
     - 1.633 (0.23)
     - 1.213 (0.17)
     - 1.182 (0.17)
   * - east strip
     - 5.033 (0.72)
     - 4.328 (0.62)
     - 4.857 (0.69)
     - 4.191 (0.60)
   * - u_coarse pin
     - 5.091 (0.73)
     - 1.193 (0.17)
     - 4.831 (0.69)
     - 1.708 (0.24)
   * - u_slice0 and u_slice2 pins
     - 4.615 (0.66)
     - 3.253 (0.46)
     - 6.361 (0.91)
     - 4.792 (0.68)
   * - u_slice1 and u_slice3 pins
     - 7.004 (1.001)
     - 3.253 (0.46)
     - 6.532 (0.93)
     - 4.792 (0.68)

The tool's lines for I2::

    Net              : VDD
    Worstcase IR drop: 4.33e-03 V
    Percentage drop  : 0.62 %

    Net              : VSS
    Worstcase IR drop: 4.79e-03 V
    Percentage drop  : 0.68 %

The map of I2 is runs/images/adige_hsr_ir_i2.png, drawn as the I1 maps.

Every M7 strap that crosses a partition's M6 pin has a V6 array there, in
I1 and in I2. The straps over the gaps between partitions overlap each
pin's end by 56 nm and get a narrow array of three cuts. I2 has 31 pairs
against 32 in I1.

.. list-table:: V6 arrays onto each partition (narrow arrays in brackets)
   :header-rows: 1

   * - Partition
     - VDD, I1
     - VDD, I2
     - VSS, I1
     - VSS, I2
   * - u_coarse
     - 112
     - 140 (28)
     - 116
     - 116
   * - u_slice0 and u_slice2
     - 182
     - 182 (28)
     - 182
     - 168
   * - u_slice1 and u_slice3
     - 182 (14)
     - 182 (28)
     - 182
     - 168

.. list-table:: Free M7 tracks
   :header-rows: 1

   * - Column
     - Tracks
     - I1
     - I2
   * - west strip
     - 95
     - 74
     - 64
   * - hsr_coarse
     - 715
     - 631
     - 628
   * - west slices
     - 2,133
     - 1,860
     - 1,886
   * - east slices
     - 2,133
     - 1,864
     - 1,886
   * - east strip
     - 182
     - 157
     - 152

The top's pdn stage with the new flow/pdn.tcl on a copy of
build/adige_hsr/2_floorplan.odb ran with no warning::

    [INFO PDN-0001] Inserting grid: core
    ...
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    STAGE adige_hsr done: 21 s

Open items
----------

- The worst node of the top is now the VSS pin of every slice at 4.79 mV
  (0.68%), inside the 6.3 mV budget at 0.63 V. The VSS straps lie 0.64 um
  west of the slices' middle.
- The figure that counts is the sign-off's on the next routed top. I1 and
  I2 ran the new grid on R9's routed database with the signal wires in
  place, and applied the pin clearance themselves. The M7 straps moved, so
  the top must be routed again.
- Routing was not checked. In I2 the slices gain 26 (west) and 22 (east)
  free M7 tracks and the strips lose 15. The narrow V6 arrays at the
  partitions' edges were not run through DRC.
- The SPICE netlist of the tool stopped at its list of sinks (map::at), so
  the current at each attached node was not read. The resistor network
  was complete.
- Routing in I1 was not checked either. The west strip's new M5 pair puts a
  stack's M3 and M4 pads on every rail of the strip at x = 3.3 to 3.55,
  across the stamp bits' M4 wires, about 3 um east of the pins. Of the
  partitions' 207 M5 pins, which face the north and middle channels, 16
  stand in line with a supply M5 strap, as in R9. The VDD straps among
  them now end 0.52 um from the partition instead of 1.06.
