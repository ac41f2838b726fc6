Back end
========

The partitions hsr_slice and hsr_coarse are taken from the placed database
(build/<level>/4_place.odb) to a routed and filled database, a GDS and the
views that the top reads. Each stage is one OpenROAD session with its own
checkpoint, run by make (flow/make/backend.mk) with six threads pinned in
the scripts from scan stitching on, so that reruns repeat.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Writes
   * - scan stitching
     - flow/scan_stitch.tcl
     - 5_1_scan.odb
   * - clock tree and repair
     - flow/cts.tcl
     - 5_2_tree.odb (tree only), 5_2_cts.odb
   * - global route and repair
     - flow/route.tcl, ROUTE_STEP=global
     - 5_3_grt.odb
   * - detailed route
     - flow/route.tcl, ROUTE_STEP=detail
     - 5_4_route.odb
   * - routed repair
     - flow/eco.tcl
     - 5_5_eco.odb
   * - fill, database, GDS, netlist, extraction
     - flow/finish.tcl
     - 6_final.odb, .def, .gds, views/<level>.v, .spef
   * - timing views, one corner a session
     - flow/finish.tcl, VIEW_CORNER=ss, tt, ff
     - views/<level>.lef, <level>_ss.lib, _tt.lib, _ff.lib

``make backend-hsr_slice`` runs all of it and the scan shift simulation.
Logs and reports go to build/<level>/backend_logs/, and build/<level>/final/
holds the summaries and a checksum list of the hand-off files.

Scan chains
-----------

Each partition has two chains, one for each clock domain. Chain 0 shifts on
clk and chain 1 on ring_clk, between scan_in[i] and scan_out[i].

.. list-table::
   :header-rows: 1

   * - Level
     - Chain 0 (clk)
     - Chain 1 (ring_clk)
     - Wire between flops
   * - hsr_slice
     - 4,988 flops
     - 116 flops
     - 6.7 mm and 0.24 mm
   * - hsr_coarse
     - 3,247 flops
     - 148 flops
     - 4.2 mm and 0.29 mm

Every SDFH flop is traced from its CLK pin through buffers and clock gates
to a clock port, and a flop that reaches neither port stops the run. Flops
are ordered in columns across the level, up one column and down the next,
so that the chain starts and ends on the edge of the scan ports. The
column width is sqrt(3A/N) over the flops' bounding box, which balances the
jogs inside a column against the runs along it (about 2.4 um for chain 0
of the slice). The tie-low cells that held SI since the scan swap and the
RTL's tie-offs on scan_out are removed, and each scan port gets a BUFx2 of
its own next to the pin.

- A chain never ends on the first stage of a synchronizer (a flop named
  ``*first_stage_reg``), whose output would then reach scan_out. If the
  order puts one last, it trades places with the nearest flop before it.
- SDFHx1 has QN only, so the data inverts at every flop. A pattern leaves
  scan_out inverted when the chain length is odd.
- No lockup latch is used. A chain stays inside one clock domain, and the
  gated branches of a domain are balanced by one tree to within about
  45 ps at SS, so a link between them is an ordinary hold path. The hold
  repair with scan_en free (below) covers every SI pin, and the worst SI
  hold slack is reported in cts_scan_hold_ff.rpt.

Clock tree
----------

The tree is built on the clock estimates of M5 (set_wire_rc -clock) with
BUFx12 alone, clusters of up to 30 sinks and a cluster diameter of 60 um.
In the slice the stock clustering left the free (ungated) registers 38 ps
after the gated ones on average, and these settings 18 ps.

The SRAM clock pins (wclk, rclk) are taken off clk before the tree is built,
because the builder would put them on a macro tree clocked well ahead of the
registers. Each SRAM then gets a chain of BUFx12 of its own from the clock
port, laid along the line to its clock pins. We first hung the SRAMs on
nets of the register tree, but a long branch off a trunk net slows every
register below it. In hsr_coarse that left the free registers 40 ps late.

An SRAM's target arrival starts at the registers' mean at SS. It then moves
earlier by half the difference between the SRAM's write and read setup
slack, but never more than 30 ps, because the SRAM clock pins count in the
100 ps of skew across the hierarchy. The read paths are the longest paths
in both partitions, while the write side comes straight from registers. A
later SRAM clock would cost a ps of hold buffering on some 200 inputs for
every ps, so the target is never later than the mean either. Two rounds of
correction from the measured arrival set the chain length, at about 30 ps a
buffer. The chains are built after the balance step below, which moves the
registers' mean by up to 25 ps.

With the SRAMs held to 30 ps, the read path of hsr_coarse missed setup by
46.6 ps after the tree, 120 ps of it on the wires from the far bank's read
pins to the gathered entry, since the four banks span the partition's
height. Each bank now tests its own word and only the match and depth
results are gathered (RTL change at freeze).

The builder balances gated branches coarsely, and a port register may be
45 ps (5% of the period) off the mean arrival at sign-off. A balance step
therefore follows. Delay buffers that feed free registers alone come out
while those stay more than 25 ps late, and the registers of a net that are
more than 25 ps early move behind BUFx12 pads. In hsr_coarse one net behind
the c3 gate was 55 ps early and got two pads. In the slice one trunk buffer
came out and 16 nets got a pad each.

After the tree, ``::clock_tree_built`` is set to 1 and the func SDC is read
again, so that clocks are propagated and the port budgets count from the
mean register arrival.

Timing repair and modes
-----------------------

From the tree on, the flow reads the func SDC with ``::scan_en_free`` set,
so that one repair covers functional paths and the shift paths into SI.
scan_en itself is then set false. Both modes hold it constant, and its
input delays on clk and on ring_clk would otherwise be timed as a crossing
between the two clocks. It is repaired as a net, which gives its 5,400
loads a buffer tree (241 buffers in the slice).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
   * - clock tree
     - margin 5 ps
     - margin 5 ps, 70% utilization at most
   * - global route
     - margin 5 ps
     - margin 12 ps (15 ps at the top), 72% utilization at most

In hsr_slice the hold repairs of placement, the tree step, global routing,
the routed round and its fix step may also use the kit's HB delay cells
(HB1xp67 to HB4xp67, R flavour), which the platform's bar on *xp* cells
otherwise excludes (flow/common.tcl, free_hold_delay_cells). Most of the
slice's hold endpoints are shift paths into SI, and BUFx2 gives little
delay for its area: in run S6 the slice took 2,321 BUFx2 after placement
(169 um2, 1.7% of its core) and finished at 55.1% utilization, over the
project's band. In run U1 (S6's scan database, the same scripts with the
HB cells freed) the tree step met the same 697 endpoints with 692 HB4xp67
in place of 1,259 BUFx2, the slice finished at 54.9% and signed off alone
(setup +5.9 ps, hold +8.1 ps). In the clean rebuild S8 the tree step again
inserted 693 hold buffers on 697 endpoints and the slice finished at 54.8%
(SIGNOFF PASS, setup +4.5 ps, hold +8.2 ps). Placement's repair kept BUFx2
until run S20, whose slice took 358 of them (26.1 um2) before the tree and
finished at 55.1%, over the band. Placed again from S20's floorplan with the
HB cells free there too (run U2, four threads), the slice read 54.93% after
global routing, where S20 read 55.06%. The other levels keep BUFx2.

After each repair the cells are legalized by detailed_placement alone. The
stock step after it, optimize_mirroring, is left out at every level. From
one legalized database of the slice's tree step it flipped three cells
differently in one of four runs (run D1), and that difference, not the host,
made a second machine's slice depart from ours (Repeatability run record).

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6. The global router's
resources are cut by 45% on M2, which carries the pin escapes and the via
landings of the rails, and by 25% above. The router stops on any overflow
that its 50 extra iterations leave. We judge a run at global route: no
overflow, and setup within a few tens of ps at SS once estimated from the
global routes. The repair there is followed by incremental global routing
and legalization. repair_design keeps 20% of slew margin, because the
extracted slew of a 78-load net in hsr_coarse came out 12% above the
estimate (357 ps against the 320 ps limit). The technology LEF has no
antenna rules, so check_antennas finds nothing, and repair_antennas runs
only if it does.

The M5 straps nearest the west edge drop a via stack onto every rail, and
its M3 and M4 pads sit 0.06 um past the inner end of the M4 edge pins. The
detailed router cannot lead those pins out past the pads. In hsr_coarse it
kept about 60 M4 shorts between stamp_in pins and VSS through its stubborn
iterations and used 19 GB doing so. Before global routing, route.tcl
therefore removes the supply vias and pads within 1 um of an M4 pin along
the pin's row (about 2,000 shapes in hsr_coarse and 470 in the slice). The
straps keep their vias on the rails outside the pin bands, and
check_power_grid must still pass on VDD and VSS.

Routed repair
-------------

flow/eco.tcl takes the last misses of the routed database
(5_4_route.odb to 5_5_eco.odb), judged on its own extraction. Setup misses
are taken by threshold swaps alone, RVT to LVT or LVT to SLVT on the slowest
stage of each failing path, a round at a time, since a swap keeps the
footprint and the wires. repair_timing -setup crashed there with the
extracted wires loaded (signal 11). Hold is repaired with buffers and a
4 ps margin. Only the nets whose pins were added or moved lose their wires,
and a new global route gives them guides. The detailed router keeps every
other net's wires and routes these.

At the top the round (flow/top_eco.tcl around flow/eco.tcl) also works on
the clock, on its own extraction at SS, before any repair:

- port registers more than 35 ps late or early against their mean get a
  faster leaf buffer, lose a late pad or get pads of their own;
- each partition's mean (clock pin plus its own mean latency) is matched
  to the top's within 5 ps;
- every top clk register is then held inside the partitions' union window
  and no later than the union's earliest pin plus the 90 ps that the
  clocking budget of the specification gives the skew across the
  hierarchy, less a 12 ps guard. A late register's pad is taken out where
  its loads stay inside the window and within 35 ps of the port registers'
  mean; any other leaf buffer, or the buffer that feeds it, steps one
  threshold faster. On run S8 no stage bounded the top's non-port
  registers, and flat timing read 112.9 ps of skew: the latest top
  register was the single load of a tree pad placed on estimates. Applied
  to S8's final top with its SPEF (STA only), this step took four pads out
  and stepped two buffers, and the top's registers ran from 576.0 to
  642.0 ps instead of 672.9 ps, inside the slices' 560.0 to 650.9 ps.

Fill, GDS and extraction
------------------------

FILLER, FILLERxp5 and DECAPx1 to DECAPx10 fill every row after detailed
routing, in all three threshold flavours, since a filler must match the
implant of its neighbours. global_connect then ties their supplies. A net
that shares its name with an instance (the SRAM chain and pad buffers name
both alike) gets a suffix, because the SPEF node sram_clock_47:14 would
otherwise read as pin 14 of the instance. The database and the DEF are
written before extraction, which drops the router's patches.

The GDS is streamed by KLayout from the DEF with the layer map of the
platform's technology file. The LEF/DEF reader takes the technology, cell
and SRAM LEFs by absolute path, so the streamed vias do not depend on the
folder of the DEF. Every cell but the top and the vias is cleared, the
kit's cell layouts are read in, and the top cell alone is copied to the
output. The register file has no layout in the kit, so its cell stays
empty. Any other empty or orphan cell fails the stage.

Parasitics are extracted with the platform's rules (rcx_patterns.rules) and
read back for the final reports at both corners.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - abstract
     - views/<level>.lef
     - write_abstract_lef of 6_final.odb
   * - timing
     - views/<level>_ss.lib, _tt.lib, _ff.lib
     - write_timing_model, one corner a session, SPEF read
   * - netlist
     - views/<level>.v
     - write_verilog, fill, decap and taps left out
   * - parasitics
     - views/<level>.spef
     - extract_parasitics
   * - layout
     - 6_final.gds, 6_final.odb
     - finish.tcl

Each timing view is written alone in its session. With several corners
loaded, the FF view would carry the SS clock-to-output and hide hold misses
at the top. The SDC is read with ``::timing_view`` set, which leaves the
driving cell off the clock ports, because write_timing_model would add its
delay to every arc. The views are written in func mode, so the scan ports'
arcs through SI are not in them.

Top level
---------

The top (adige_hsr) holds 2,196 flops of its own in its four channels and
the five partitions. Its back end runs the partitions' stage scripts, except
for the clock tree, which flow/top_clock.tcl builds, and it writes no views.
``make backend-adige_hsr`` runs it from the placed database once every
partition has handed off its views, netlist, parasitics, GDS and summaries
in build/<partition>/. Those files are read where they lie and are no
prerequisites of the top's rules, so that a top run never starts a
partition stage. The top runs on the make's thread count (PNR_THREADS),
not on the six threads of the partitions.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - At the top
   * - floorplan, placement
     - flow/floorplan.tcl, flow/place.tcl
     - read flow/top_flow.sdc (below)
   * - scan stitching
     - flow/scan_stitch.tcl
     - chain 0 (clk, 2,062 flops) and chain 1 (ring_clk, 134 flops) on
       scan_in[1:0] and scan_out[1:0], partitions left out
   * - clock tree and repair
     - flow/top_clock.tcl
     - 5_2_tree.odb, 5_2_cts.odb, top_clock_balance.rpt
   * - routing
     - flow/route.tcl
     - pin clearance by M3 straps, own global-route settings
   * - repair on extracted wires
     - flow/eco.tcl
     - as in the partitions
   * - fill, GDS, netlist, extraction
     - flow/finish.tcl
     - the partitions' 6_final.gds replace their abstracts
   * - scan shift
     - scripts/scan_shift_sim.py
     - partitions reduced to their ports by scripts/partition_stubs.py

Placement with ideal clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ideal clocks OpenSTA takes each partition's internal clock latency (the
view's clock_tree_path arcs) off the partition's output arcs, and at FF it
takes the SS view's value. Every partition output then read 20 to 30 ps
short of hold at the D1 registers, and the hold repair of placement stopped
after 2,247 buffers (RSZ-0060). flow/top_flow.sdc is therefore the func SDC
with hold from the partitions' outputs left out until ``::clock_tree_built``
is set, and flow/make/pnr.mk gives it to the top's floorplan and placement.
From the clock tree on, the top's stages read the func SDC itself.

Clock balance
~~~~~~~~~~~~~

The partitions' clock pins come off clk and ring_clk before the tree is
built, and the builder clocks the top's registers alone. Its clusters are
20 sinks within 20 um, because clusters of 60 um left leaf wires of 28 ps
along the 6 um wide stamp strip. The balance then works on window centres,
midway between a level's earliest and latest register at SS:

- Register nets more than 20 ps before the top's mean get one BUFx12 pad at
  their centre per round, for four rounds, and a padded net that ends more
  than 20 ps late loses its last pad. Padding a net in one go overshot by up
  to 110 ps where the pad's wire was long.
- Each partition clock pin gets a BUFx12 chain of its own from the port. The
  first buffer stands beside the port, one follows every 50 um on the line
  to the pin, and delay buffers stack up beside the pin. The chains' wires
  cross the partitions on M7.
- The top's tree gets a chain of BUFx12 between the port and its root.
- A partition's window is its pin arrival plus its own latency. Its latest
  register is the view's max_clock_tree_path, and its earliest and mean
  come from the spread in its summary (final_summary.rpt). The summary's own
  figures are measured behind the SDC's BUFx4 on the clock port and read
  about 50 ps later than the partition behind a BUFx12 chain.
- Five rounds set every chain length to the latest centre that any level
  would have with its shortest chain. The last buffer of each partition
  chain then takes the size, from BUFx4f to BUFx12, that brings its centre
  nearest to the target.

After the balance ``::clock_tree_built`` is set, the func SDC is read again
with scan_en free, and setup and hold are repaired at SS and FF as in the
partitions. The partitions fill 86% of the top's core, so the hold buffers
are held to 70% of the channels' rows (72% after global routing) instead of
a share of the core.

Stamp inputs and lanes
~~~~~~~~~~~~~~~~~~~~~~

The stamp inputs have a hold budget of 0 from the mean register arrival. The
register nearest the mean and the stamp registers share only the clock port,
and the 5% derates on about 300 ps of latency at FF leave each stamp register
about 45 ps short of hold. The slices' east outputs into the dispatcher's D1
registers (the lanes) met their hold margin within about 1 ps. Left to hold
repair, the stamp inputs took four to five BUFx2 each, 2,213 to 2,574 in the
west strip, and the lanes 297 to 700 in the east strip, the counts following
a few ps of change in the slices' views (run W2). Legalized into the
crowded strips, the west strip's share moved 3,300 um of wire, which is the
top's jump between 66.8k and 69.3k um in earlier clean runs.

Before global placement each such net therefore gets a fixed delay chain in
its pin's row, placed in signal order from the strip's edge, FIRM and
dont_touch with the nets into it (flow/place.tcl, PORT DELAY CHAINS):

.. list-table::
   :header-rows: 1

   * - Nets
     - Chain
     - Delay at FF
     - Cells
   * - stamp_data and stamp_valid
     - HB4xp67, HB2xp67
     - 57 ps
     - 1,122
   * - slice outputs on the east strip
     - HB4xp67
     - 36 ps
     - 646

With the chains no hold buffer lands in the west strip at the tree step,
and their setup has over 300 ps to spare. The routed round still repairs
scan-shift paths into SI beside their flops, in numbers that follow the
slices' views (781 and 468 endpoints in run W4), which moves little wire.
The chain cells are dont_touch, which global_connect passes over, so the
top's clock step connects their supply pins.

Pin clearance
~~~~~~~~~~~~~

The rails of the top's west strip have no strap but the M5 pair beside the
stamp pins, since the straps at 5.7 um stop at hsr_coarse. Removing those
stacks left every rail in the pin band unpowered (PSM-0069). At the top the
clearance removes only the VIA34, VIA45 and M4 parts of each stack, keeps
VIA23 and the M3 pad, and joins the pads of each strap by an M3 strap along
it to the stacks outside the pin band.

Global routing
~~~~~~~~~~~~~~

Over the partitions only M7 is free, and it runs vertically, so every turn
of a top net happens in a channel. The trials G1 to G6 below ran on the
database of run T1 (below) with the pin clearance above, and none reached
zero overflow. Their diagnosis, kept here as it was written, took the
router's view of M7 over the partitions at its word; the section after
the table shows that the router saw no M7 track there at all.

.. list-table::
   :header-rows: 1

   * - Trial
     - Settings
     - Result
   * - G1
     - the partitions' settings (45% and 25% reductions, 50 iterations)
     - after the 50 iterations the router gave up the clock trees' double
       spacing one net at a time, five iterations each, and had not ended
       after 40 minutes
   * - G2
     - clock rules dropped, the partitions' reductions, 2 iterations
     - overflow 15,888
   * - G3
     - clock rules dropped, half the reductions, 50 iterations
     - overflow 4,624 after 14 minutes
   * - G4
     - as G3, 150 iterations
     - stopped at iteration 61 after 25 minutes, with iterations taking up
       to three minutes each
   * - G5
     - as G3, CUGR (global_route -use_cugr)
     - wire overflow 4,335 on 4,225 nets
   * - G6
     - as G2, M8 allowed, no iteration
     - overflow 2,017, of which 438 over the partitions

route.tcl now runs the top with the settings of G3. On run T4 (below),
with the partitions' final views, they left an overflow of 4,603 after 16
minutes, and the stage stopped with GRT-0116. The overflow of G3 lies in
these regions:

.. list-table::
   :header-rows: 1

   * - Region
     - Overflowed cells
     - Nets
   * - over the partitions, where no layer runs in the wanted direction
     - 3,663
     - ring data, chains to the partition clock pins, scan_en tree
   * - middle channel
     - 434
     - the same nets where they turn at the channel's ends
   * - east strip, vertical
     - 93
     - lanes, D1 and dispatch registers
   * - north channel and west strip
     - 35
     - next to the clock and scan ports, stamp bits

Most of it lies where the middle channel meets the east strip (x 310 to
325 um, y 60 to 90 um), which is also CUGR's bottleneck on M4, and where
ring data leaves hsr_coarse's north edge for u_slice0's south-west corner.
Such a net must run along the north channel, cross a row on M7 and turn
again in the middle channel. The router's layer assignment puts part of
those vertical runs on M3 and M5, where the partitions leave no track, and
keeps the overflow over a partition's corner. G6 shows that a horizontal
layer over the partitions would remove most of it, but the top's layers end
at M7. Detailed routing was held back until the overflow was zero.

M7 over the partitions
~~~~~~~~~~~~~~~~~~~~~~

The router's resource table on T4 gave M7 171,601 resources, about the
share of M7 that lies in the channels, and the overflow report showed
vertical edges over the slices with a capacity of 0 away from any strap
(for example x = 107.73 um, where the nearest M7 straps stand at 98.2 and
108.7 um). The partitions' views cover M1 to M6 with one obstruction a
layer and have nothing on M7. On T4's clock-tree database, read again
from its DEF:

.. list-table::
   :header-rows: 1

   * - Views read
     - M6 resources
     - M7 resources
   * - the partitions' views
     - 181,106
     - 171,601
   * - views without the M6 cover
     - 641,286
     - 1,305,360
   * - views without the M6 cover, and the cover as M6 obstructions of the
       top
     - 182,144
     - 1,305,360
   * - the partitions' views, top M7 straps removed
     - 181,106
     - 195,416

So the global router also blocks the layer above a block's highest
obstruction, while obstructions of the top block itself block only their
own layer. The detailed router reads the obstructions as they are. The
top's floorplan now reads each partition from a run-time copy of its view
without the cover on the partition's top layer (build/adige_hsr/lef/,
written by partition_routing_lefs in flow/common.tcl), and
obstruct_partitions puts the cover back as one M6 obstruction of the top
over each partition, at the floorplan. Two earlier forms failed:

- R3 left the bands of the partitions' M6 supply straps open for the power
  grid's vias. The detailed router ran M6 wires of stamp_in[157] and
  ring_data[12] into the straps' ends at hsr_coarse's west and east edges
  and kept four shorts through 16 iterations.
- R4 made the whole cover after the power grid. pdngen then ran 56 of the
  top's M6 straps across the partitions.

Made before the grid, the cover keeps the top's M5 and M6 straps in the
channels, and pdngen drops 1,888 via arrays from the M7 straps onto the
partitions' M6 straps. With the views' own cover (every run up to T4) it
dropped none there: T4's grid had 56 M6 to M7 via arrays in all, none of
them on a partition's strap. The views
in the partitions' folders, the GDS and the sign-off's [[macro]] entries
are unchanged, and the final database is read again from the final DEF
with the views themselves (Final database, below).

With the cover moved, the same routing on T4's database ended with an
overflow of 390 (53 two-dimensional edges), all of it horizontal over the
east edge of u_slice3 at y 0 to 65 um, next to the east strip. The guides
there showed nets leaving the east strip westwards on M7 over u_slice3 and
jogging back on M6, where the slice has no track. The east strip holds
the two registers of each of the 640 dispatch bits, which need about
9 um2 of cells for each um of height in the 75 um that the lane pins
span, against 11.7 um2 of strip, so placement spreads them above and below
their pins, and their wires run along the strip. Summed over the strip's
columns, the guides used about 300 M3, 180 M5 and 115 M7 tracks between
y = 35 and 115 um, where the 10% reduction left about 291, 180 and 131.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, on top of the moved cover
     - Result
   * - R1 (make)
     - none: placement density 0.55, reductions M2 30%, M3 to M7 10%
     - overflow 185 after 50 iterations (M6 184, M4 1), stopped with
       GRT-0116; again with E4's reductions: overflow 0, then GRT-0183 in
       the repair (Repairs after global routing)
   * - E3 (scratch)
     - placement density 0.70, to keep the dispatch registers nearer their
       pins
     - after the tree a top register 111 ps after the top's mean, skew
       across the hierarchy 128.9 ps at SS and setup -14.3 ps; global
       route still overflowing after 30 iterations, stopped
   * - E4 (scratch, R1's clock-tree database)
     - reductions M2 30%, M3 to M7 none
     - overflow 0 after 24 iterations
   * - CUGR (scratch, T4's database)
     - global_route -use_cugr
     - wire overflow 4,129
   * - R2 (make)
     - dispatch pins spread along the east edge (Floorplan and placement),
       reductions as E4
     - overflow 0; before repair setup +6.1 ps, hold -49.7 ps
   * - E6 (scratch, R2's clock-tree database)
     - dispatch pins spread, the stock top reductions (M3 to M7 10%)
     - overflow 0
   * - R3 (make)
     - as E6, stamp port clock gate fixed (below)
     - overflow 0; after repair setup +5.6 ps, hold +0.3 ps

E4 only made room where the strip was full. Spreading the lane pins of
each slice row along the east edge, in the order of the slice pins that
feed them, leaves only the wire between a bit's two registers running
along the strip, and routes with the stock reductions (E6), which the top
keeps.

West strip clock
~~~~~~~~~~~~~~~~

R2's hold repair left -52.8 ps at FF on the stamp inputs (-56.6 ps with
the stock reductions). The stamp
registers' clock reached them at 422.6 ps against the top's mean of about
318 ps: the tree builder had fed the stamp port's clock gate, the only
clock sink of the west strip, from a buffer at (84.8, 72.9) um in the
middle channel. hsr_coarse stands between the two, so the global route ran
west along the middle channel, north over u_slice0 on M7, west along the
north channel and down the strip, 273 um where the tree's estimate
measured about 80 straight across hsr_coarse, with 48.5 fF on the driver
and 100 ps in the next buffer. Every estimate before global routing
(placement, the tree and the resizer) measures such straight lines. The
gate now stands fixed in the north channel's second row from the top at
x = 1.512 um (fixed_cells in the top's level settings), where the tree
feeds it from the north channel, and its own tree runs down the strip. A
placement region holding the gate alone made the global placer diverge
(GPL-0304). In R3 the stamp inputs met hold after repair.

The tree builder puts the gated branch's root buffer at the centre of the
stamp registers, 84 um south of the gate, so until run S20 the gate's
ICGx1 drove that wire itself. Estimated on M5 the wire read 143 ps at SS,
where routed and extracted it gave 90 ps, and its slew cost the root buffer
another 24 ps: the 563 stamp registers came out 75 to 80 ps before their
estimate, and the top's own window at 87.2 ps against the specification's
80 ps. Moving the gate to the registers' centre brought the detour above
back: hold repair at global routing ran out of buffers (RSZ-0060, 4,705
buffers, run U4). The tree step now puts a BUFx12 beside any gate whose
loads' centre lies more than 20 um away, before the tree is built, so that
the long wire has a strong driver and the builder balances the branch with
it. On S20's partitions (run U5) the top's own window read 28.5 ps on the
tree step's estimate and 49.3 ps on the routed, extracted wires before the
routed round, the stamp registers 606.3 to 633.5 ps against 611.8 to 655.6
for the rest. In run S21, a clean build, the top's registers read 613.1 to
654.6 ps (41.5 ps) on the final extraction, and the top's port skew 25.7 ps.

Repairs after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the partitions the repairs after global routing read the global routes
and the resizer reroutes each net that it changes. At the top this stopped
R1's second global-route stage, with E4's reductions and no overflow, with
GRT-0183 (heap underflow in 3D maze routing) on the net of a long-wire
buffer that repair_design had put at x = 317.2 um, inside u_slice1, where
the wire crossed it. The top's repairs
now read placement parasitics, with the incremental router opened before
them and closed after detailed placement, so that the changed nets are
routed once their cells are legal. The slack and the reports of the stage
come from the global routes after that.

On R4's extracted database the tile-update bus came out 290 um long from
the east strip to hsr_coarse's north edge on one BUFx6f a bit (81.7 fF,
1,540 ps of slew, 510 ps of wire; setup -13.9 ps at SS), since placement
parasitics had not shown the routed layers' resistance, and a scan path
from the dispatch registers into the tile-update registers missed hold by
5.0 ps at FF. At the top the design repair also cuts wires longer than
100 um (-max_wire_length 100), and the hold repair keeps 15 ps of margin
instead of 8.

Cut-off cells
~~~~~~~~~~~~~

R4's detailed route ended with two shorts of the scan net net4666 into
hsr_coarse's VSS strap at its east edge. The resizer had put a long-wire
buffer of that net in the middle channel, on the straight line from the
last stamp register in the west strip to the core reset register in the
north channel. The global route then came down on M7 in the gcell column
at x 51.3 to 51.87 um, all but 0.03 um of which lies inside hsr_coarse,
and the detailed router could place the via to M6 nowhere else. The top's
level settings now name its channels (channel_of) and the one pair that
meets only through another (cut_off_target: the west strip and the middle
channel, through the north channel). move_cut_off_cells in
flow/common.tcl moves each movable cell of the middle channel whose nets
reach the west strip and neither the middle channel nor the east strip to
the north channel's south row at its own x, before global routing and
before each legalization after a repair. Buffers and inverters whose nets
reach the west strip move even when they also reach the middle channel,
so that the west net stays in the north channel and the other crosses the
slices on M7 at the buffer's x.

Runs R6 and R7 still ended with three M6 shorts of net7435, from a
long-wire buffer in the middle channel into two cells of the west strip,
in the same gcell column. The global router's gcells are 0.57 um from the
die's corner; hsr_coarse's east edge at 51.84 um leaves 0.03 um of the
column x 51.3 to 51.87 um outside it, and the router counted that
column's M6 tracks by their share. global_route -grid_origin {540 0} was
reported (GRT-0023) but left every guide on the old grid (R7). The top's
M6 obstruction over a partition now moves out to the gcell's edge
wherever less than 0.1 um of a gcell lies outside the partition:
hsr_coarse's east edge to 51.87 um, and the mirrored slices' north edges
from 72.36 to 72.39 um.

R8 still ended with two M6 shorts, of net7516 from a long-wire buffer in
the west strip to u_slice0's ring_in_data[0]: its route came down on M7 in
the same column and turned to M6, M5 and M4 there, since the router takes
layer changes anywhere in a gcell. The top's global route therefore also
gets an M7 obstruction over that column, x 51.3 to 51.87 um, from the
middle channel to the north channel (routing_blockages in the top's
settings), so that such nets come down over the gap or u_slice0.

Partition gaps
~~~~~~~~~~~~~~

Each partition's M6 supply straps run to its east and west edges. Sign-off
on R4 found hsr_coarse's VDD straps touching the mirrored u_slice2's VSS
straps where the two abutted (``shorts: 2 shorts: VDD to VSS on M6 at
51.840 1.272 um``): mirrored, the slice's straps fall 0.17 um off
hsr_coarse's. The same run found 1,292 nets without parasitics, the
abutted ones, which had no top wire. Neighbouring partitions now stand
0.432 um apart (partition_gap in the top's settings), and the top joins
each pair of facing pins across the gap with a short wire. The top is
0.864 um wider, 337.392 x 160.38.

GDS of mirrored blocks
~~~~~~~~~~~~~~~~~~~~~~

In R4's GDS u_slice2 and u_slice3 stood at y -72.36 to 0 um, one block
height below their place; the database had them right. The same stream
script, with the block instances' outlines read after the DEF, put them in
place, so the stream now computes each block instance's outline from its
LEF size and the DEF's placement, moves any block instance that the GDS
reading left elsewhere back onto it, and fails if one is still off.

Final database
~~~~~~~~~~~~~~

Sign-off holds the LEF inside the final database to the view that its
[[macro]] names, and R4's database held the routing copies (``1
differences from the LEF that the layout was made with: the obstructions
on M6``). finish.tcl now reads the final DEF again, with the views
themselves, in an OpenROAD session of its own and writes 6_final.odb from
it.

Routed top, run R9
~~~~~~~~~~~~~~~~~~

Run R9 (runs/top_route.rst) is the first routed top: global route with no
overflow, detailed route from 1,273 violations after the first pass to none
after the sixth (19 minutes on eight threads), the routed repair, fill, a
final database read again from the DEF with the views, and a GDS that
holds every partition's GDS. Extracted, the top's own paths are at +90.5
ps setup at SS and -6.9 ps hold at FF (stamp registers into hsr_coarse);
10,780 cells, 1,500 um2 of cells, SLVT 0.8%. The sign-off command, run
without drc and gatesim, and flat timing across the levels are in
runs/top_route.rst and signoff/pending. What R9 leaves open:

- Hold at FF on input ports and on the stamp registers into hsr_coarse.
  The top's hold repair reads placement parasitics (Repairs after global
  routing) and the routed repair only swaps thresholds.
- The stamp port registers now reach their clock up to 75.9 ps before the
  port registers' mean at SS, and flat timing gives 140.6 ps of skew
  across the levels (534.0 to 674.5 ps). The clock step balances the
  windows on placement estimates, which no longer hold for a gate fixed at
  the strip's north end.
- 1,593 drivers without extracted parasitics in the flat sessions, not
  traced.
- Static IR drop of about 70% on both rails, worst in the west strip, not
  traced (signoff/pending names the likely cause).

Results up to T4
~~~~~~~~~~~~~~~~

Run T4 took the top from its floorplan with the final views of both
partitions (final/views.sha of hsr_coarse at 10:30 and of hsr_slice at
10:58) and the top synthesized from commit 50d3bc2. The global-route trials
above ran on run T1, which had views of both partitions from their
clock-tree databases, and run T3 in between had the final views of
hsr_coarse only. Slack is at SS for setup and FF for hold, with scan_en
free.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - +1.2 / 0
     - +9.9
     - 8,910 cells
   * - scan stitching
     -
     -
     - 2,062 and 134 flops, 6.4 mm and 1.2 mm between flops
   * - clock tree, before repair
     - -46.3
     - -48.1
     -
   * - clock tree, after repair
     - +8.5 / 0
     - +3.4
     - 2,370 hold buffers

The chains reach the slices' clock pins at 239 to 258 ps at SS through five
buffers and hsr_coarse's at 337 ps through eight. The top's root chain has
five buffers on clk and three on ring_clk. The flow's estimate of the
windows, from the views and the summaries:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Top registers (min, mean, max)
     - Partition registers
     - Skew across the hierarchy
   * - clk
     - SS
     - 606.0, 621.0, 633.8
     - 569.2 to 665.9
     - 96.7 ps
   * - clk
     - FF
     - 288.2, 294.9, 313.4
     - 300.0 to 345.0
     - 56.7 ps
   * - ring_clk
     - SS
     - 309.0, 322.2, 366.4
     - 333.2 to 352.9
     - 57.4 ps

Flat timing of the same run (``make flat-timing`` with FLAT_ROOT at a folder
that holds the partitions' final netlists and SPEF and the top's clock-tree
netlist with estimated parasitics):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Slack (ps)
     - clk registers (ps)
     - Skew, registers
     - Skew, SRAM clock pins
     - Skew, ring_clk
   * - func
     - SS, setup
     - +6.1
     - 599.7 to 696.2
     - 96.5 ps
     - 101.4 ps
     - 57.4 ps
   * - func
     - FF, hold
     - +0.04
     - 282.6 to 327.6
     - 44.9 ps
     - 47.5 ps
     - 46.1 ps
   * - shift
     - SS, setup
     - +585.8
     - free registers only
     - 55.0 ps
     -
     - 57.4 ps
   * - shift
     - FF, hold
     - +7.8
     - free registers only
     - 28.6 ps
     -
     - 46.1 ps

The sign-off command's early run on the stitched database of T4
(``signoff run signoff/adige_hsr.toml --early build/adige_hsr/5_1_scan.odb``)
passed sdc, constrained, exceptions and the tap rule in both modes.

Every flat-timing session failed only on the annotation check, because the top's
estimated parasitics leave 1,601 drivers out. The slices' registers span 599.7
to 696.2 ps at SS against 569.2 to 665.9 ps in the flow's estimate, and
hsr_coarse's 607.0 to 666.6 against 585.3 to 644.9, so the partitions come
out 20 to 30 ps later in flat timing than their views and summaries
predict. The skew at SS has 3.5 ps to spare. Flat timing corrected the flow
twice on run T3:

- With a BUFx4f last in the slices' chains, chosen by an earlier trim, the
  slices' registers came out 30 to 40 ps later than the views predicted,
  and the skew was 133.9 ps. The last buffer now stays a BUFx12.
- Hold from the slices' east outputs into the D1 registers was -7.4 ps flat
  where the top saw +3.5 ps. Those registers now take 10 ps more hold
  uncertainty in the repair.

Flat timing
~~~~~~~~~~~

scripts/flat_timing.tcl times every level's final netlist in one sta
session for each mode and corner. The partitions' netlists (views/<part>.v)
are linked under the top's, the top's SPEF is read and each partition's SPEF
under its instance path (read_spef -path u_slice0 and so on), and the top's
SDC of the mode is read with the clocks propagated. ``make flat-timing``
runs func and shift at SS for setup and at FF for hold, one corner loaded
in each session, and writes build/checks/flat_timing/<mode>_<corner>/. A
session fails on:

- a missing or empty netlist, SPEF, Liberty file or SDC, before anything is
  read,
- a top that does not link or holds no instance of a partition,
- a driver with a load that is not annotated, or a driver annotated only in
  part. Drivers that have nothing to extract are counted apart: outputs of
  the tree builder's dummy loads left without a net (1,453 on runs R9 and
  F1) and SRAM read-data outputs whose nets nothing reads (140, bits 63 to
  29 of each slice's third FIFO SRAM). Every listed driver is classified,
  and the count must equal OpenSTA's,
- a line of the slack, total or annotation reports that matches none of the
  expected forms, or one of those reports that is empty,
- a worst path whose slack differs from the worst slack,
- negative slack,
- a skew over 100 ps across the hierarchy, taken over every register clock
  pin of all levels. The SRAM clock pins are listed apart,
- in func mode, a register clock pin without exactly one clock.

In shift mode OpenSTA passes no edge through a clock gate whose test enable
is held at 1, so the 24,113 gated registers have no clock there. The session
notes their number and takes the skew over the free registers only.

Every session ends with 'flat_timing MODE CORNER: N passed, N failed' and
exits non-zero on a failure, and the make target also requires that line.
``make flat-timing-bad`` links every level's files into a copy without the
slice's SPEF, and the session there must fail on the missing file::

  FAIL files: 3 netlists and parasitics, 16 libraries, missing: build/checks/flat_timing/bad_root/hsr_slice/views/hsr_slice.spef
  flat_timing func ss: 0 passed, 1 failed

A second copy has the top's SPEF without its first net from hsr_coarse into
a slice and its first net within the top, and must fail on exactly one
driver with a load and one driver annotated in part::

  FAIL annotation: 1594 unannotated drivers and 1594 listed, 1 with a load, 0 not found, 1453 unconnected and 140 without a load, 1 partially annotated

The top's SDC adds the partitions' view allowance at their clock pins (see
the constraints notes) only when the partitions are read as views, so flat
timing, which reads their netlists, leaves it out.

A first session on the placed and clock-tree netlists with estimated SPEF
(FLAT_ROOT pointing at a copy of them) read and linked every level in about
100 s. It showed that the estimated SPEF holds no clock nets, so 7,495
drivers were unannotated and the clock arrivals there are too early, and it
made the report patterns match OpenSTA's 'worst slack max' form.

Open items at the top
~~~~~~~~~~~~~~~~~~~~~

- Global routing leaves an overflow (4,603 on run T4), so the top has no
  detailed route, GDS, final netlist or SPEF yet. The crossings at the ends
  of the middle channel need either room for a horizontal layer over the
  partitions or the nets moved off those corners.
- The partitions' final views of run T4 predate the RTL change of commit
  50d3bc2 (hsr_pkg), which the top's netlist already has.
- Flat timing has so far read estimated parasitics for the top, which
  leave 1,601 drivers unannotated.
- The skew across the hierarchy at SS is 96.5 ps in flat timing, 3.5 ps
  from the limit, and 101.4 ps over the SRAM clock pins.
- The stamp inputs need 2,291 to 2,803 hold buffers, most of them in the
  6 um west strip.
- The top's scan shift simulation has not run (make scan-sim-adige_hsr).

Scan shift simulation
---------------------

scripts/scan_shift_sim.py checks every chain of a level's final netlist in
Verilator. The cell models come from the kit's TT Liberty through Yosys
(read_liberty), with our own models of the clock gate and the register file
(tb/sim_models). scan_en is held at 1, every other input at 0, and only the
chain's own clock runs. For each chain the bench

1. shifts in zeros for the number of scan flops plus 16 cycles,
2. shifts in ones and counts the cycles until scan_out changes, which is
   the chain length N,
3. checks that the flushed scan_out was the parity of N, since each flop
   inverts,
4. shifts a pseudo-random pattern of 2N + 32 bits and compares every bit
   that has passed the whole chain, inverted when N is odd.

The chain lengths must add up to the number of SDFH cells in the netlist,
so a flop left out of every chain, or a chain that runs on the wrong clock,
fails. The check also runs on a copy of the netlist with one SI pin tied
low (``--cut``), and that run must fail.

Results
-------

Run F1 (runs/full_pass.rst) is the first full pass at the freeze outlines.
Figures at SS for setup and FF for hold, from each stage's summary in
build/<level>/backend_logs/.

.. list-table::
   :header-rows: 1

   * - Stage
     - hsr_coarse
     - hsr_slice
   * - clock tree, before repair (setup / hold)
     - -84.5 / -55.1 ps
     - -38.6 / -36.1 ps
   * - clock tree, after repair
     - +3.6 / +2.6 ps
     - +9.9 / +2.4 ps
   * - global route, before repair
     - -17.5 / -15.2 ps
     - -32.8 / -33.3 ps
   * - global route, after repair
     - +5.1 / +8.0 ps, no overflow
     - +9.2 / +8.0 ps, no overflow
   * - detailed route
     - 0 violations, 39 min
     - 0 violations, 158 min
   * - routed repair, before and after
     - -6.8 / -2.1 ps, then +4.8 / -2.1 ps
     - +6.1 / -3.0 ps, unchanged
   * - final, extracted (setup SS / hold FF / hold SS)
     - +4.8 / -2.1 / +12.2 ps
     - +6.1 / -3.0 / +7.2 ps
   * - clk skew with SRAM pins, registers alone (scripts/check_targets.tcl)
     - 82.7 ps, 66.6 ps
     - 108.8 ps, 78.2 ps
   * - cells, cell area, utilization
     - 17,611, 2,554 um2, 53.8%
     - 24,613, 3,905 um2, 54.6%

The SRAM chains are built from BUFx12 alone, about 30 ps a stage. In the
slice, scoreboard 1 came out at 383.9 ps, 26 ps ahead of its target, because
one more stage would have put it 8 ps past the mean. That stage alone takes
the slice 8.8 ps over the 100 ps of skew. A last stage of a smaller buffer
would trim it.

Sign-off
--------

The sign-off runs of F1 and their misses are recorded in runs/full_pass.rst
and listed in signoff/pending. In short, hsr_coarse passes every layout
check (DRC, LVS, routing, antenna, grid, IR drop) and fails on hold by a few
ps at two groups of endpoints, on slew at nets of up to 87 loads, and on its
own mutant draw.

Open items
----------

- Hold buffers on a routed database. The routed repair swaps thresholds only,
  and rerouting the nets of new buffers made the detailed router lay every
  net again. Hold misses whose drivers are RVT already stay.
- A fanout limit in repair_design for the slew misses, and a finer last
  stage for the SRAM clock chains.
- The pin clearance works around the grid. The M5 straps should start
  clear of the west pin band instead.
- The timing views are written in func mode, so they carry no arcs through
  SI, and the top's shift mode has no scan timing across the partitions.
