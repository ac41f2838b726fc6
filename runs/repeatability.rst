Repeatability across runs and machines
======================================

Release 1.0 (commit 858919c) was signed off on one machine, where two clean
runs, S15 and S16, gave byte-equal databases. A clean ``make signoff`` of
commit 702c776 on a second machine of the same kind (run X1: 15 cores,
nothing else running, build/ empty, HOME empty) ended with "make signoff:
failed" after 3 h 32 min. The top and its ECO revision failed the record
on wire length, and every other check passed.

.. list-table::
   :header-rows: 1

   * - Level
     - X1 verdict
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
   * - hsr_slice
     - SIGNOFF PASS
     - +3.5 (S15 +7.4)
     - +7.8 (+8.2)
     - 206,647 (206,653)
   * - hsr_coarse
     - SIGNOFF PASS
     - +2.2 (equal)
     - +8.0 (equal)
     - 139,199 (equal)
   * - adige_hsr
     - FAIL, record
     - +51.4 (+53.4)
     - +7.7 (+9.6)
     - 69,353 (66,806, 3.8% off)
   * - adige_hsr_eco
     - FAIL, record
     - +17.1 (+15.8)
     - +9.4 (+9.5)
     - 70,965 (68,364, 3.8% off)

Where the slice departs
-----------------------

X1 kept the md5 of every stage database. Against S16 on this machine the
slice is equal up to its tree database (5_2_tree.odb) and differs from its
clock-tree database (5_2_cts.odb) on. hsr_coarse differs from its placed
database (4_place.odb) on, with every figure equal. The top differs from
its global placement on, which reads the slices' timing views.

Run D1 repeated the slice's clock-tree stage from S16's scan database on
this machine, with a database written after each command that follows the
tree:

.. list-table::
   :header-rows: 1

   * - Repeat
     - After repair_design, setup and hold repair, detailed_placement
     - 5_2_cts.odb (after optimize_mirroring)
   * - 1 and 2
     - equal
     - 504b0267, X1's
   * - 3, address randomization off
     - equal
     - 504b0267, X1's
   * - 4
     - equal
     - 5c2c1dcc, S15's and S16's

Every database up to detailed_placement was byte-equal in all four
repeats. optimize_mirroring then gave one of two results, which differ in
the orientation of three cells (_22775_, u_scoreboard.g_entry[10].tag[1]_reg
and g_entry[14].tag[1]_reg). The slice's departure on X1 is therefore not
a property of that machine: this machine makes X1's database too. The
command's result varies between runs of one input at a fixed thread count,
most often not at all, and the two machines drew different results. The
same step ends hsr_coarse's placement stage, where X1 departs with equal
figures, and the top's clock-tree stage, where S15 and S16 differed in six
bytes. The flow now leaves optimize_mirroring out at every level (place,
tree and top clock stages), with no other change in their order.

Why the top's wire jumps
------------------------

Run W2 built the top of 702c776 on this machine from the placement on, on
X1's slice views (LEF, Liberty and final summary) and S16's hsr_coarse.
Its final wire summed net by net is 69,340.0 um, X1's to the last digit,
so the top's stages repeat across the two machines and the jump follows
the views alone. Against S16 (66,793 um by the same sum) the difference
lies in the strips:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - West strip hold buffers
     - East strip hold buffers
     - West strip signal wire (um)
   * - S16 (S16's slice views)
     - 2,213
     - 700
     - 7,210
   * - W2 (X1's slice views)
     - 2,574
     - 297
     - 10,537

The stamp inputs' hold is met by four to five BUFx2 each, and the lanes
from the slices' east outputs into the dispatcher's D1 registers stood
within 1 ps of their hold margin. A few ps of change in the slices' views
(latest clk insertion 446.5 against 444.9 ps at SS) moved about 400 hold
buffers out of the east strip and put 361 more into the west strip, whose
rows were then full enough that legalization spread the stamp inputs'
buffers up to 5 um from their pins: 528 of the 560 stamp_data nets grew,
by 2.4 um on average, and 3,300 um of wire was added in the strip.

The fix puts a fixed delay chain on each of these nets at its pin before
global placement (flow/place.tcl and flow/levels/adige_hsr.tcl, PORT DELAY
CHAINS): HB4xp67 and HB2xp67 after each stamp input, HB4xp67 after each
slice output into the east strip, FIRM and dont_touch. A first trial with
one BUFx2 on the lanes (run W3) left about 400 of them below the routed
round's 10 ps margin, so the lanes take HB4xp67.

Run W4 built the top with the fix from its placement on, once on S16's
slice views and once on X1's, with S16's hsr_coarse in both:

.. list-table::
   :header-rows: 1

   * - Top built on
     - Hold buffers, tree step
     - Routed round hold buffers
     - Wire after the round (um)
     - Final wire (um)
     - Setup, hold after the fix stage (ps)
   * - S16's slice views
     - 319
     - 924
     - 64,828
     - 64,828
     - +45.9, +7.9
   * - X1's slice views
     - 326
     - 455
     - 64,884
     - 64,885
     - +45.9, +3.3

The two finals are 0.09% apart in wire and equal in setup, against 3.8%
and 2.0 ps between S16 and X1. No hold buffer lands in the west strip in
either tree step, where S16 had 2,213. The routed round still repairs
different numbers of scan-shift paths into SI (781 and 468 endpoints under
its 10 ps margin), each with a buffer beside its flop, which moves little
wire. Hold is read here by the flow's own extraction; the record compares
sign-off's figures.

Both W4 tops ended their fix stage with one or two M3 spacing markers
beside the west strip's strap stack at x 3.3 um, between VSS and a scan
enable net (net5962, net5964) whose register (u_stamp_port.stamp_out[550])
stands under the strap. The routed round lays the nets around its new
cells again, and with their neighbours kept the router found no legal
path for these, even run to its own end. The fix stage now lays the
signal nets of every cell within 1.5 um of a remaining marker again with
it. Tried on the routed round's database of W4 (S16's views), with ten of
its 41 markers given to the step, it laid 288 nets again and the router
then left no marker anywhere.

Run S17
-------

S17 began as a clean ``make signoff`` of commit e37299c. The slice's routed
round was killed for want of memory while the W4 runs and an ECO trial
shared the machine, and make was started again in the same build at
7bbb4fe, which adds the fix stage's wider clean-up. The top's sign-off then
failed its grid and IR checks: global_connect passes over dont_touch cells,
so the 1,768 chain cells had their 3,536 supply pins on no net. The top's
clock step now connects them (commit 245f76e), and make was started once
more, rebuilding the top from its floorplan, since the partitions' views
had been written again. The figures below are from that last part. Every
check passed but the record, which then held release 1.0's figures, and
runs/signoff.csv now holds S17's from ``signoff run --record`` on its
databases.

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - S15 wire (um)
   * - hsr_slice
     - +4.5
     - +7.7
     - 206,394
     - 206,653
   * - hsr_coarse
     - +3.6
     - +5.7
     - 139,670
     - 139,199
   * - adige_hsr
     - +71.0
     - +10.3
     - 65,111
     - 66,806
   * - adige_hsr_eco
     - +64.4
     - +10.3
     - 66,719
     - 68,364

Flat timing on S17 passes in both modes at SS and FF: clk skew 79.7 ps at
SS (556.4 to 636.1 ps) and 52.6 ps at FF, setup +4.49 ps, hold +7.75 ps,
shift hold +13.76 ps at FF. The ECO revision adds or moves 0 of 9,904 of the
top's cells (3 resized), and the planted 3.29% fails the count.

Run S18
-------

S18 is ``make signoff`` from a clean clone of commit 4a97d71, which carries
S17's record and differs from ea741b6 only in the README, with build/
linked to an empty folder and HOME empty. It ran on a machine of the same
kind that had been laid anew since S17, so S17's databases were no longer
there to compare byte for byte, and for most of its time it shared the
machine with run S19. It ended with "make signoff: passed" in 2 h 30 min,
and every level of both revisions gave SIGNOFF PASS against S17's record.
Every figure that sign-off records is equal to S17's:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ps)
     - Hold (ps)
     - Wire (um)
     - Synthesized cells
   * - hsr_slice
     - +4.5
     - +7.7
     - 206,394
     - 21,169
   * - hsr_coarse
     - +3.6
     - +5.7
     - 139,670
     - 13,750
   * - adige_hsr
     - +71.0
     - +10.3
     - 65,111
     - 5,664
   * - adige_hsr_eco
     - +64.4
     - +10.3
     - 66,719
     - 5,664

Flat timing repeats S17's to the last digit: clk skew 79.7 ps at SS (556.4
to 636.1 ps) and 52.6 ps at FF (262.3 to 314.9 ps) over 25,261 register
clock pins, hold +7.75 ps at FF. The ECO revision again adds or moves 0 of
9,904 cells, and the scan shift, four-state and target checks pass, each
planted fault failing as it must. The top's
wire, which moved by 2,547 um between S15 and X1, is 65,111 um in both S17
and S18. ``signoff run --release`` on S18's databases passed at
hsr_slice, hsr_coarse, adige_hsr and adige_hsr_eco. Release 1.0.1 is
commit 4a97d71.

Release 1.0.2: S21 and S22
--------------------------

Run S22 is ``make signoff`` from a clean clone of commit 1df5256, which
carries the record of run S21 (runs/release_102.rst), on the same machine
at eight, six and eight threads as every run. All 60 stage databases,
timing views, netlists and abstracts of the four levels are byte-equal to
S21's; the GDS and SPEF files differ only in the dates that their writers
put in them. Every recorded figure and the flat
timing repeat S21's to the last digit: clk skew 84.4 ps at SS (582.6 to
667.0 ps) and 59.9 ps at FF, setup +4.75 ps, hold +5.35 ps at FF. S21's
ECO revision was built in S21's own build at commit c92f469, and S22's,
built from the clean clone, is byte-equal to it. ``signoff run --release``
on S22's databases passed at hsr_slice, hsr_coarse, adige_hsr and
adige_hsr_eco. Release 1.0.2 is commit 1df5256.
