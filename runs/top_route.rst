Routing the top, runs R1 to R4
==============================

The top, adige_hsr, had placed and built its clock tree in run F1 but its
global route always ended with overflow (4,603 in F1 and T4). Runs R1 to
R4 took it to a routed database. Every run used ``make`` with the
partitions' final views of F1 held as they are (``make -o`` on the views),
eight threads for the top and the flow of the commit named. Trials marked
scratch ran the same scripts from a copy outside the repository, on the
database named, with the global route allowed to end congested so that its
report could be read; they changed only what the table says. Slack is at
SS for setup and FF for hold, scan_en free. The section Top level of
doc/backend.rst holds the same diagnosis with its tables.

M7 over the partitions
----------------------

The overflow report of T4 had vertical edges over the slices with a
capacity of 0 away from any M7 strap::

    violation type: Vertical congestion
        srcs: net:net1742
        comment: capacity:0 usage:1 overflow:1
        bbox = (107.7300, 137.3700) - (108.3000, 137.9400) on Layer -

and the router's resource table gave M7 171,601 resources, about the share
of M7 in the channels. Read again from T4's DEF, the same database gave M7
1,305,360 resources once the partitions' views lost their M6 cover, and
still 1,305,360 with the cover put back as M6 obstructions of the top (M6
then 182,144 against 181,106 with the views). The global router blocks the
layer above a block's highest obstruction; obstructions of the top block
only their own layer. The top now reads run-time copies of the views
without the M6 cover and obstructs M6 over each partition itself (commit
f09f9a4, then 5ab0c1d for the obstructions' final form). On T4's database
the overflow fell from 4,603 to 390, all of it over u_slice3's east edge
next to the east strip.

East strip
----------

The guides of that route (scratch E1) summed over the east strip's columns
used about 300 M3, 180 M5 and 115 M7 tracks between y = 35 and 115 um,
where the 10% reduction leaves about 291, 180 and 131. The strip holds two
registers for each of the 640 dispatch bits; level with their pins they
would need about 9 um2 of cells for each um of height against the strip's
11.7 um2, so placement spread them along the strip, and both wires of each
moved bit followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
   * - R1
     - the M6 cover moved (commit f09f9a4 without its pin change)
     - overflow 185 (``Total 2222556 298006 13.41% 9 / 0 / 185``),
       GRT-0116
   * - E3 (scratch)
     - placement density 0.70 instead of 0.55
     - a top register 111 ps after the top's mean after the tree,
       setup -14.3 ps, skew across the levels 128.9 ps; still overflowing
       after 30 iterations, stopped
   * - E4 (scratch, R1's tree)
     - no reduction on M3 to M7
     - overflow 0
   * - R1, second stage
     - E4's reductions in route.tcl
     - overflow 0, then ``[ERROR GRT-0183] Net net6803: heap underflow
       during 3D maze routing.`` in repair_design
   * - R2
     - lane pins spread along the east edge; the top's repairs on
       placement parasitics
     - overflow 0 with E4's reductions and with the stock ones (scratch
       E6: ``Total 2222466 159377 7.17% 0 / 0 / 0``); hold -52.8 ps and
       -56.6 ps on the stamp inputs after repair
   * - R3
     - stamp port clock gate fixed at the west strip's north end
     - overflow 0 (``Total 2222423 155359 6.99% 0 / 0 / 0``), setup +5.6
       ps, hold +0.3 ps after repair
   * - R4
     - the M6 cover as one obstruction a partition, made before global
       routing
     - see below

GRT-0183 came from the resizer rerouting each net that it changed: it had
put a long wire's buffer (wire6802) at x = 317.2 um, inside u_slice1, where
the global route of the wire crossed the slice. The top's repairs now read
placement parasitics and the changed nets are routed after detailed
placement.

R2's hold miss was on all 560 stamp inputs. The stamp registers' clock
arrived at 422.6 ps against the top's mean of about 318 ps, because the tree
builder fed the stamp port's clock gate from a buffer in the middle channel
(84.8, 72.9 um): the global route went around hsr_coarse, 273 um where the
tree's estimate had about 80, with 48.5 fF on the driver and 100 ps in the
next buffer. With the gate fixed in the north channel's second row at
x = 1.512 um, R3 met hold after repair.

Detailed routing of R3
----------------------

R3's detailed route fell from 1,753 violations after the first pass to 4
after the fourth, and kept them through 16 iterations::

    violation type: Short
        srcs: net:ring_data\[12\] net:VDD
        bbox = (51.5730, 76.7360) - (51.8400, 76.7680) on Layer M6
    violation type: Short
        srcs: net:stamp_in\[157\] net:VSS
        bbox = (6.0480, 141.1840) - (6.1230, 141.2160) on Layer M6

R3 made the M6 obstructions at the floorplan and left the bands of the
partitions' M6 supply straps open, for the power grid's vias. The router
ran M6 wires into the straps' ends at hsr_coarse's west and east edges.
The run was stopped.

R4: the first routed top
------------------------

R4 made one M6 obstruction over each whole partition in the global-route
stage, after the power grid. Its detailed route took 28 minutes on eight
threads and ended with two markers, both on the scan net net4666::

    violation type: Short
        srcs: net:VSS net:net4666
        bbox = (51.5730, 76.3520) - (51.8400, 76.3840) on Layer M6

The resizer had put a buffer of that net in the middle channel, on the
straight line from the last stamp register in the west strip to the core
reset register in the north channel, and the route came down on M7 in a
gcell column that lies all but 0.03 um inside hsr_coarse. The routed
repair (threshold swaps on extracted wires) took setup from -37.8 to -13.9
ps and hold from -10.3 to -5.0 ps. The final stage wrote a GDS.

A sign-off run on R4 without drc, gatesim, bench, coverage and mutants
(``--only ... --out build/signoff/adige_hsr_r4``) passed equiv, rtl,
structure, crossings, placement, grid, antenna, power, corners,
electrical, constrained, exceptions and sdc, and found, besides the known
slack misses:

- ``shorts: 2 shorts: VDD to VSS on M6 at 51.840 1.272 um, VSS to net4666
  on V6 at 51.600 76.368 um``: hsr_coarse's VDD straps touch the mirrored
  u_slice2's VSS straps where the two abut, since the straps of both run
  to their edges and the mirrored slice's fall 0.17 um off hsr_coarse's.
- ``1292 of 12531 loaded nets have no or partial parasitics``: the abutted
  nets, which have no wire in the top.
- ``u_slice2 (hsr_slice) is not at its place in the GDS``: the GDS had both
  mirrored slices at y -72.36 to 0 um.
- ``lef/hsr_coarse: 1 differences from the LEF that the layout was made
  with: the obstructions on M6``: the final database held the routing
  copies of the views.
- ``drop/VDD: 69.721 %``: the power grid had run 56 of the top's M6 straps
  across the partitions, since the cover was made after it, and with the
  views' own cover (T4) pdngen had dropped no via from the M7 straps onto
  the partitions' straps at all.
- ``port_skew/func/SS/clk: 0.048825 ns (at most 0.04545),
  u_stamp_port.stamp_taken_reg``: two stamp port registers at the foot of
  the stamp port's tree.
- ``hold/func/FF: -0.007543 ns``, credit_return[1] into the credit unit, 39
  endpoints.

R6 and R7
---------

R6 took every fix above: partitions 0.432 um apart, the M6 cover made at
the floorplan before the grid (1,888 via arrays from the M7 straps onto
the partitions' straps), middle-channel cells that only link the west
strip moved to the north channel (one in R6), wires over 100 um cut and 15
ps of hold margin in the top's repairs, block instances put back on their
DEF outline in the stream, and the final database read again from the DEF
with the views. After placement it was at +63.0 ps setup and +9.9 ps hold
(9,164 cells), after the tree at +17.9 and +4.5 ps (the flow's estimate of
skew across the levels 96.8 ps), after global routing and repair at +18.2
and +7.6 ps with no overflow. Its detailed route kept three markers from
the fourth pass on::

    violation type: Short
        srcs: net:VSS net:net7435
        bbox = (51.5730, 76.2880) - (51.8400, 76.3200) on Layer M6

net7435 runs from a long-wire buffer in the middle channel into two cells
of the west strip, and its guides turn from M7 to M6 in the gcell column x
51.3 to 51.87 um, of which only 0.03 um lies outside hsr_coarse. R7 ran
global routing with ``-grid_origin {540 0}``: the router reported
``Grid origin: (540, 0)``, but all 86,723 guides stayed on the old grid and
the same three markers came back. Both runs were stopped in their
stubborn-tile iterations.

R8
--

R8 widens the M6 obstruction over a partition to the gcell's edge wherever
less than 0.1 um of a gcell lies outside the partition (hsr_coarse's east
edge to 51.87 um, the mirrored slices' north edges to 72.39 um) and moves
buffers and inverters of the middle channel whose nets reach the west
strip to the north channel.

Its detailed route kept two markers, of net7516 from a long-wire buffer in
the west strip to u_slice0's ring_in_data[0]::

    violation type: Short
        srcs: net:VSS net:net7516
        bbox = (51.3170, 76.2880) - (51.8400, 76.3200) on Layer M6

The guide came down on M7 in the column x 51.3 to 51.87 um and changed to
M6, M5 and M4 in the gcell at y 79.23 to 79.8 um, inside hsr_coarse but
for 0.03 um: the global router takes layer changes anywhere in a gcell.
The run was stopped in its stubborn-tile iterations.

R9
--

R9 adds an M7 obstruction over that column, x 51.3 to 51.87 um, from the
middle channel to the north channel, for the top's routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps, SS)
     - Hold (ps, FF)
     - Notes
   * - placement
     - +63.0
     - +9.9
     - 9,164 cells, SLVT 0.9%
   * - clock tree
     - +17.9
     - +4.5
     - the flow's estimate of skew across the levels 96.8 ps
   * - global route, after repair
     - +18.2
     - -3.0
     - overflow 0; two cut-off cells moved; 675 hold buffers
   * - detailed route
     -
     -
     - 1,273 violations after the first pass, 0 after the sixth; 19 minutes
       on eight threads
   * - routed repair, extracted
     - +90.5
     - -6.9
     - from -13.1 ps at FF and -6.8 ps at SS; 4 threshold swaps on hold
       paths, 7 on port registers' clock buffers
   * - final
     - +90.5
     - -6.9
     - 10,780 cells, 1,500 um2; GDS with every partition's GDS

The first GDS of R9 still had the mirrored slices one block height below
their place. KLayout reads relative LEF paths from the DEF's folder and
skips a file that it does not find there with a warning only, so the
partitions' views had no size when the DEF was read, and the new check in
the stream compared against the same wrong outline. The stream now gets
every LEF path whole, and the final stage, run again alone, put both
slices at y 0 to 72.36 um.

Checks on R9's final data
~~~~~~~~~~~~~~~~~~~~~~~~~

- The whole sign-off run (``signoff run signoff/adige_hsr.toml --record
  --out build/signoff/adige_hsr_full``, 23 passed): lock, design, bench,
  coverage, mutants, size, equiv, rtl, structure, crossings, placement,
  macros, grid, routing, power (270.3 mW with each partition's own run),
  lvs (metal and vias traced to the cells' pins; ASAP7 has no LVS deck),
  corners, parasitics, electrical, sdc, constrained and exceptions pass.
  drc finds no judged marker on the 116 windows that it drew of the
  die's 578. Open: slack (hold -7.3 ps at FF on 87 endpoints in both
  modes), clocks (port skew of the stamp port registers, 75.9 ps at SS;
  clock slew 60.58 ps at one pin), levels (the partitions are OPEN). The
  run said SIGNOFF FAIL: ir on a static drop of 69.4% (VDD) and 70.0%
  (VSS), worst in the west strip, which signoff/pending now lists, and
  gatesim, drc and record only on pending rows that it showed to be
  stale, which were removed. Its figures are in runs/signoff.csv.
- Flat timing (``make flat-timing``): func +6.08 ps setup at SS and -19.83
  ps hold at FF (3,143 ps in all), shift +703.9 ps and -3.29 ps; skew over
  25,261 register clock pins 140.6 ps at SS (534.0 to 674.5 ps) and 79.6
  ps at FF; ring_clk 28.4 ps. Every session fails its annotation check on
  1,593 drivers without parasitics, which were not traced.
- Scan shift simulation of the top's final netlist with the partitions as
  stubs: 2,196 scan flops, PASS; the same run with chain 1 cut fails.
- scripts/check_targets.tcl on the final database: SLVT 0.8%, the
  channels' rows 23.3% full, ring_clk skew 32.3 ps; 6 passed.

