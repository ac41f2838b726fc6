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
     - margin 8 ps, 72% utilization at most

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
