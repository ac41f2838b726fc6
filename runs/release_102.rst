Release 1.0.2 layout
====================

Run S20 (function_mends.rst) left release 1.0.2 with two figures outside
their bounds and no clean run that passed as a whole:

- hsr_slice finished at 55.1% of its core, over the project's band of 49 to
  55% for a finished partition (scripts/check_targets.tcl), so make's
  target check, and with it ``make signoff``, failed;
- the top's own clk window at SS was 87.2 ps, over the specification's
  clocking budget of 80 ps (Clock skew budget), though the 100 ps target
  across the hierarchy was met.

This record gives the two causes, the trials in scratch builds that chose
the fixes, and the clean runs that followed.

Slice utilization (runs U2 and U3)
----------------------------------

In S20's slice the hold buffers were the largest part of the growth from
placement (52.0%) to the finished level (55.1%): 358 BUFx2 from
placement's hold repair and 1,398 HB4xp67 from the later ones, 168.8 um2
or 1.7% of the core. Most of them drive SI pins of scan flops (969 of the
1,756 directly, 330 more through another hold buffer). Placement's repair
was the only one that could not use the HB delay cells, which give more
delay for their area than BUFx2 (Back end, Timing repair and modes).

Both trials placed the slice again from S20's floorplan database with four
threads and ran scan stitching, the tree step and global routing with the
scripts of the time; utilization is as check-targets counts it (cells,
taps and SRAMs over the core, fill and decaps left out).

.. list-table::
   :header-rows: 1

   * - Run
     - Placement's hold repair
     - Placed
     - Tree step
     - Global route
     - Hold cells at global route
     - Setup / hold at global route
   * - S20
     - BUFx2
     - 52.0% (3,646.7 um2)
     - 54.39%
     - 55.06%
     - 1,750 (168.2 um2)
     - +2.8 / +11.7 ps
   * - U2
     - HB cells free
     - 52.0% (3,645.8 um2)
     - 54.36%
     - 54.93%
     - 1,522 (155.3 um2)
     - +5.9 / +11.9 ps
   * - U3
     - none
     - 51.7% (3,620.6 um2), hold -8.9 ps
     - 54.36%
     - 55.02%
     - 1,615 (164.8 um2)
     - +3.4 / +11.4 ps

Leaving placement's hold repair out (U3) saved its buffers but left the
tree step and global routing to pad the same endpoints, and the level
still read 55.02%. Freeing the HB cells at placement (U2) saved 0.13 points
by global routing, where S20's later steps had added 0.007 points more, and
was taken (commit 323f935).

Top clock window (runs U4 and U5)
---------------------------------

S20's final top read its 2,062 clk registers from 590.4 to 677.6 ps at SS
on the extracted wires, where the tree step's placement estimate had put
them from 658.6 to 688.2 ps. By unit, on the final extraction:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Tree step estimate, mean (ps)
     - Extracted, mean (ps)
   * - u_stamp_port
     - 563
     - 677.5
     - 604.3
   * - u_dispatcher
     - 1,284
     - 677.3
     - 651.8
   * - u_ring_master
     - 133
     - 668.0
     - 646.3
   * - u_credit_unit
     - 31
     - 682.7
     - 675.8
   * - u_tile_port
     - 47
     - 674.2
     - 658.5

The stamp port's registers moved 73 ps where the rest moved 7 to 26 ps.
Their clock path, estimated and extracted (u_stamp_port.stamp_out[556]_reg,
SS):

.. list-table::
   :header-rows: 1

   * - Stage
     - Estimate: load, slew, delay
     - Extracted: load, slew, delay
   * - clkbuf_1_0_1_clk (BUFx12)
     - 17.4 fF, 32.8 ps, 49.8 ps
     - 8.8 fF, 23.3 ps, 50.4 ps
   * - u_stamp_port.u_gate.u_icg (ICGx1)
     - 15.6 fF, 242.9 ps, 143.0 ps
     - 9.3 fF, 148.0 ps, 89.7 ps
   * - clkbuf_0_u_stamp_port.port_clk (BUFx12)
     - 15.0 fF, 39.6 ps, 113.0 ps
     - 10.5 fF, 30.9 ps, 89.3 ps
   * - register clock pin
     - 675.7 ps
     - 591.8 ps

The gate stands fixed at the north end of the west strip, at (1.5, 159.6)
um (fixed_cells in the top's level settings, Back end, West strip clock),
and the tree builder put its branch's root buffer at the centre of the
stamp registers, (2.4, 75.1) um: the x1 gate drove 84.5 um of wire. The
estimate reads that wire at M5's capacitance over its length; routed, it
carried 9.3 fF. With a weak driver the difference became 53 ps in the gate
and, through the slew, 24 ps in the root buffer.

U4 moved each of the top's clock gates to the centre of its loads before
the tree was built (the stamp port's gate to (2.8, 75.8) um), on S20's
partitions. The tree step estimated the top's registers from 643.0 to
676.8 ps, but global routing's hold repair then stopped with RSZ-0060
after 4,705 hold buffers: the gate's clock input took the detour over
hsr_coarse that fixed the gate in the first place. The trial was dropped.

U5 (commit 57663da) keeps the gate where it is and puts a BUFx12 beside
any gate whose loads' centre lies more than 20 um away, before the tree is
built, so that a strong cell drives the long wire and the builder balances
the branch with it. Only the stamp port's gate qualifies (85.4 um); the
dispatcher's loads lie around it. On S20's partitions, the top's clk
registers read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Window (ps)
   * - tree step, estimate
     - 631.4
     - 651.2
     - 659.9
     - 28.5
   * - detailed route, extracted
     - 606.3
     - 623.5
     - 655.6
     - 49.3
   * - routed round (four threads), extracted
     - 606.3
     - 623.3
     - 652.1
     - 45.8

The stamp registers now lie from 606.3 to 633.5 ps on the extracted wires.
The routed round matched the partitions' means to the top's (each within
4.6 ps) and took out two pads of the north channel's leaf, and it left
setup at +32.2 ps and hold at +10.0 ps at FF on its own extraction.

Run S21
-------

S21 is ``make signoff`` from a clean clone of commit 57663da, which carries
both fixes, started at 03:21 and ended at 05:04 (UTC). Both partitions and
the base top passed every check of the sign-off command but the top's
record, which still held S20's figures (setup +62.5 ps against +18.7 ps,
outside 2% of the period), and every project script of the base passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - Port skew (ps)
     - Finished utilization
   * - hsr_slice
     - +4.7
     - +8.1
     - 211,856
     - 26.3
     - 54.9%
   * - hsr_coarse
     - +4.1
     - +7.3
     - 141,081
     - 28.9
     - 53.8%
   * - adige_hsr
     - +62.5
     - +9.8
     - 64,592
     - 25.7
     -

hsr_coarse's inputs did not change, and its figures equal S20's. The
top's own clk window at SS reads 41.5 ps on the final extraction (613.1 to
654.6 ps), and its port skew 25.7 ps against 45.45, where S20's was 45.40.

Flat timing (scripts/flat_timing.tcl on every level's final netlist and
SPEF) passes in both modes at SS and FF: setup +4.75 ps, hold +5.35 ps
(func) and +7.11 ps (shift) at FF. clk reaches the 25,261 register clock
pins from 582.6 to 667.0 ps at SS (84.4 ps) and from 268.2 to 328.1 ps at
FF (59.9 ps); the 48 SRAM clock pins lie from 584.7 to 638.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - Level
     - clk registers at SS: earliest, mean, latest (ps)
     - Window (ps)
   * - adige_hsr
     - 613.1, 628.0, 654.6
     - 41.5
   * - u_coarse
     - 600.3, 626.6, 652.6
     - 52.3
   * - u_slice0
     - 582.6, 619.2, 657.9
     - 75.3
   * - u_slice1
     - 588.5, 625.1, 663.7
     - 75.2
   * - u_slice2
     - 586.7, 623.2, 661.9
     - 75.2
   * - u_slice3
     - 591.8, 628.3, 667.0
     - 75.2

The level means lie within 9.1 ps of each other, so within 4.6 ps of their
midpoint, inside the budget's m = 5 ps, and every own window is inside W =
80 ps.

The ECO revision's build failed. The revision's setup repair, under its
55% stamp budget, took stamp_taken_reg from -74.5 ps to +61.0 ps by four
threshold swaps, two of them on the stamp_valid delay chain (HB4xp67 and
HB2xp67 to BUFx4 and BUFx2 in SLVT). Hold at stamp_out_valid_reg, which
the chain also feeds, fell from +25.6 ps to -19.1 ps at FF, and the hold
repair stopped with RSZ-3009: it inserts a buffer in front of the
endpoint, and the register was held dont_touch with every cell outside
the changed ports' paths. In S20 the revision's four threshold swaps had
left hold at +9.2 ps, with the stamp registers clocked about 35 ps before
the top's mean, where S21 clocks them about 9 ps after it.
Commit a2a8e97 released the loads of the free nets for the hold repair
alone (the round keeps them locked in place). The resizer then put its one
BUFx2 at the stamp_valid pin, ahead of the branch to stamp_taken_reg:
setup there fell from +61.0 to +20.8 ps, the repair's setup margin, and
hold at stamp_out_valid_reg stayed at +2.2 ps on the round's timing. The
revision's sign-off run on that build gave -0.5 ps of hold there in both
modes at FF (SIGNOFF FAIL on slack). Commit c92f469 gives an endpoint under
the hold margin buffers at its own D pin first, one a round while its own
setup keeps 35 ps, and leaves the rest to the resizer: two BUFx2 went in
front of stamp_out_valid_reg (-13.5 ps, then +3.6 ps), and the round read
setup +46.8 ps and hold +9.3 ps before routing. The revision was built
again in S21's build with ``make eco`` at that commit.

The routed pictures in runs/images/ (hsr_slice, hsr_coarse, the top and
the README's slice) are redrawn from S21's final databases.

Rebuilt in S21's build with ``make eco`` at commit c92f469, the revision
routed with no marker, and its finishing stage read setup +38.6 ps and
hold +10.6 ps at FF. The count script read 2 of 9,923 cells added (the two
hold buffers) and none moved or removed, with 4 resized, and its planted
3.29% failed as it must.

Record
------

Each level was recorded with ``signoff run --record`` on S21's databases
(commit 1df5256), each SIGNOFF PASS in its recording run:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - Power (mW)
   * - hsr_slice
     - +4.7
     - +8.1
     - 211,856
     - 54.09
   * - hsr_coarse
     - +4.1
     - +7.3
     - 141,081
     - 42.97
   * - adige_hsr
     - +62.5
     - +9.8
     - 64,592
     - 267.96
   * - adige_hsr_eco
     - +46.3
     - +10.2
     - 66,185
     - 267.96

make ci passed on a clean clone of commit c92f469 with an empty HOME
(8 passed, 0 failed).

Run S22
-------

S22 is ``make signoff`` from a clean clone of commit 1df5256, which
carries S21's record, started at 06:01 and ended at 07:46 (UTC). It passed
every level of both revisions, each SIGNOFF PASS with its record compared,
and every project script (check-targets at every level, the four-state and
scan shift simulations, flat timing and the ECO count, each planted fault
failing as it must); make signoff ended with status 0. Every recorded
figure equals S21's, and the final databases of every level are
byte-equal to S21's; the GDS and SPEF files differ only in the dates
that their writers put in them.

``signoff run --release`` on S22's databases gave SIGNOFF PASS at
hsr_slice, hsr_coarse, adige_hsr and adige_hsr_eco.
