Project checks
==============

Adige-HSR has a few layout and reset targets that the sign-off run does not
measure: the width of the top's channels, the share of SLVT cells, the
utilization of each partition, clock skew across the hierarchy, and known
control outputs after reset. We hold the design to them with our own scripts.
The layout checks read the databases that the flow has already written and
never start a layout stage, so a missing database fails rather than being
rebuilt.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Script
     - Make target
   * - Top channels
     - at most 12.0 um
     - scripts/check_floorplan.tcl
     - ``check-floorplan-adige_hsr``, ``check-channels-bad``
   * - SLVT share
     - at most 32% of cells
     - scripts/check_targets.tcl
     - ``check-targets-<level>``
   * - Partition utilization
     - 49 to 55% (52% at RTL freeze)
     - scripts/check_targets.tcl
     - ``check-targets-<level>``
   * - Clock skew at SS
     - at most 100 ps
     - scripts/check_targets.tcl
     - ``check-targets-<level>``
   * - Control outputs after reset
     - never x or z
     - scripts/four_state_sim.sh, tb/four_state_tb.v
     - ``four-state-sim``

Every script prints one PASS or FAIL line for each verdict and ends with a
line 'N passed, N failed'. A missing tool, database or netlist, a Tcl error,
a crash or a time-out exits non-zero, and a run that passes nothing fails.

Top channels
------------

For each partition block of the top, each of its four sides is measured to
the nearest partition that overlaps it along that side, or else to the die
edge. Abutted and flush sides are not channels, and a channel between two
partitions is listed once. Each channel is printed as
``channel <block> <block or die_side> <um>``, and the check fails if any is
wider than 12.0 um or if no partition is found. It runs on adige_hsr only.

``make check-channels-bad`` floorplans the top from a copy of the flow whose
east strip is 12.528 um (one 0.432 um step over the limit) in
build/checks/adige_hsr/wide_east/, and requires channel_width to fail.

Vt mix and utilization
----------------------

The SLVT share counts the cells whose master ends in ``_SL`` over all logic
cells. Taps, end caps, fill and decaps carry no logic and are left out.
Utilization counts standard cells, taps and SRAMs over the core area, as the
partitions were sized, with fill and decaps left out so that a finished
database reads the same. A partition fails outside 49 to 55%. The top is
judged by its partitions and only reports the utilization of its channels
(cells over the rows).

Clock skew
----------

Skew is measured on a clock-tree database (5_2_cts.odb or later). At SS with
propagated clocks, the script takes the
latest clock arrival of every register clock pin and every SRAM clock pin
(wclk, rclk) and groups them by clock. Insertion delay is reported as the
earliest, mean and latest arrival, and skew as the latest less the earliest.
The back end's own reports leave the SRAM pins out, so the figures for
registers and SRAMs alone are given as well. The verdict applies the 100 ps
limit to all pins of each clock. Wires are estimated from placement at the
stages before 6_final. 6_final is read with its extraction
(build/<level>/views/<level>.spef), and a final database without one fails
the check: on the estimates the top's routed registers read 30 to 40 ps
late (run S15: 594.0 to 671.3 ps estimated, 562.3 to 631.7 ps extracted,
the window that flat timing gives the top's registers).

``make check-targets-<level>`` runs the script on 4_place.odb, then on the
furthest of 5_2_cts, 5_3_grt, 5_4_route and 6_final that is not older than
the stage before it. A later stage left over from an earlier run is
therefore not read. Every figure is printed on a line of its own:

::

  figure hsr_slice 5_3_grt clk_skew_ps 280.9

Four-state simulation
---------------------

Icarus Verilog cannot elaborate the RTL, because it rejects variable indices
in hsr_coarse, hsr_slice_scoreboard and hsr_dispatcher. The check therefore
simulates the synthesized netlists of the top and both partitions
(build/<level>/synth/netlist.v) with the kit's behavioural cell models and
tb/sim_models/fakeregfile_128x64.sv. The kit has models for RVT only, so the
simulated copies of the netlists name the RVT twin of every LVT and SLVT
cell. Timing checks are not compiled.

The bench holds rst_n and ring_rst_n low for 64 clk cycles (about six
ring_clk cycles) with every other input at 0. ring_clk runs 11 times slower
than clk. After release the receiver returns eight credits on each lane,
stamps of random content are offered for 100 cycles, every quad's credit
comes back four cycles after it leaves, and one ring read passes through
the ring. stamp_ready, disp_valid, ring_out_valid and scan_out are sampled
at every falling edge of clk and on every change from the release of the
resets to the end of the run, about 400 cycles. Any x or z fails. An output
must also be unknown before reset, which shows that the run is four-state.

``make four-state-sim`` then runs the same netlists with the core_rst pin
of u_slice2 left open and requires an unknown output to be found.

Directed partition runs
-----------------------

The sign-off mutants of hsr_coarse and hsr_slice showed logic that the twelve
bench runs of the design files never exercise. The bench list is full, so we
added five directed runs of tb/adige_hsr_tb.sv as extra bench runs of the
partition configurations. Three more, one for each fault mended in release
1.0.2, run in every configuration. Extra runs do not count at a release, which uses
the design's own bench alone: hsr_coarse's release run on S6 caught 20 of
its 30 drawn mutants that way, against a release bar of 85%. Its own bench
(designs/hsr_coarse.json) therefore holds tile_sweep and long_count in
place of backpressure and same_position, which caught none of its drawn
mutants and now run as its extra bench; its release run then passed
(SIGNOFF PASS with the release bars, 29 of 30 caught).

.. list-table::
   :header-rows: 1

   * - Run
     - Configurations
     - clk cycles
     - Run time
   * - test=tile_sweep
     - designs/hsr_coarse.json (own bench)
     - 26,900
     - 5 s
   * - test=long_count
     - designs/hsr_coarse.json (own bench), signoff/hsr_slice.toml
     - 67,300
     - 10 s
   * - test=owner_pairs
     - signoff/hsr_slice.toml
     - 10,800
     - 1 s
   * - test=carry_snapshot
     - signoff/hsr_coarse.toml, signoff/hsr_slice.toml
     - 22,100
     - 3 s
      * - test=miss_count
     - signoff/hsr_coarse.toml
     - 264,800
     - 30 s
   * - test=stencil_release
     - every configuration
     - 1,400
     - 0.2 s
   * - test=epoch_wrap
     - every configuration
     - 10,000
     - 1 s
   * - test=power_up +seed=56 with +verilator+rand+reset+2
     - every configuration
     - 17,100
     - 2 s

stencil_release sends a killer, a stencil draw that tests GREATER, GEQUAL
or EQUAL (zfail_effects without ztest) and a nearer killer to one position,
with six variants of coverage, spacing and zwrite. The first killer must be
sent, since the stencil draw's result depends on its depth. epoch_wrap sends
64 clears and then a tile update with the epoch of the frame before them,
once without stalls and once with the lanes full and one credit a lane
every 34 cycles, and a far killer after it must be sent. power_up starts
from a random power-up state at the shortest resets of the power-up rule,
checks that the first counter reads return 0, and then reads every node at
q+5 to q+7 and at q+8 after 27 ring resets. With seed 56 the node's
snapshot holds the counters' power-up values before the ring reset, which
the first read returned before release 1.0.2.

tile_sweep fills the 1,024 tiles of tag 0 with sixteen killer stamps each,
every tile at a different depth. In rows 0 and 1 the depth repeats one nibble
(0x000000 to 0xeeeeee), which gives every bank one tile for each nibble value
from 0 to 14. The two half-words of each bank word therefore always differ.
The run then does the following:

- Every tile is updated with its true zfar, lower half-words first, and
  probed once with quads at zfar and at zfar + 1.
- On the nibble tiles, each 4-bit group of the quad depth takes all 16
  values while the other groups equal zfar. This reaches every term of the
  grouped compare in each bank and for each quad.
- After a clear only row 31 is updated again. Every other tile is probed
  behind its old zfar, which its SRAM word still holds with tag 0, and must
  miss.

long_count sends 66,048 stamps to one position at rising depth, with pixels
0 and 1 covered. From the second stamp on, every quad loses both pixels and
is dropped in its slice. Once the reset guard has run out, a tile update to
the stamp's bank and word meets each read edge. When the counters are
read, slice 0 has dropped more than 65,536 quads, and its killed counter and
the coarse conflict counter lie between 131,072 and 262,143, so bit 17 is set
in both.

owner_pairs clears the kill enable of slice 0 and sends pairs of killers to
one position on adjacent slots. The younger one is nearer and takes the
pixels, so both slots keep their own bits. Lane 1 is held until the pipeline
stops, the kill enable is written while no advance occurs, and a third,
nearer killer then kills the younger quad. The older quad must arrive with
full coverage. Eight rounds of 16 pairs put every slot in both places of a
pair.

carry_snapshot checks that no node returns a snapshot taken while a carry
into the upper half of a counter is pending, which would read 65,536 low.
Killers at one position and rising depth make every covered quad a miss in
hsr_coarse and a loss in its slice, four events a stamp. Quads 1, 2 and 3
are left uncovered in the first 400, 800 and 1,200 stamps, so the coarse
miss counter and the four killed counters pass 65,536 at five different
stamps. For each node:

- The counter is read during steady counting. Its value tells the stamp on
  which the node's last snapshot closed.
- The carrying stamp is accepted a whole number of handshake rounds (three
  ring_clk cycles) after that stamp, and the counter is read again the same
  number of rounds after the first read.
- Each read must return a value that the counter held from 17 ring_clk
  cycles before its header entered the ring until the header left it. The
  second read must also show the carry, or the run fails as having missed
  the round.

The drift of ring_clk against clk takes one clk cycle out of some rounds, so
the run starts each node in a stretch of 60 ring_clk cycles without such a
round, counted from the clock periods. A node that ignores the carry in both
the snapshot and the acknowledge reads 0 there, and the run fails at that
node.

miss_count carries the coarse miss counter into bit 20 as fast as the ports
allow. Killers with all four quads covered go to one position at rising
depth, one stamp a cycle, and no tile update is sent. Every quad misses in
hsr_coarse, and from the second stamp on every pixel is lost in its slice and
the quad is dropped, so its credit comes back at once and nothing stalls. The
miss counter gains four a cycle, the highest rate that any counter can hold,
and bit 20 needs 262,144 stamps. We read every counter twice:

- After 261,888 stamps the miss counter holds 1,047,552 (bits 10 to 19 set).
- After 262,400 stamps it holds 1,049,600 (bit 20 set), and each slice has
  killed 1,049,596 pixels and dropped 262,399 quads.

Each value must equal the count that follows from the stamps alone: four
misses a stamp, and in each slice four lost pixels and one dropped quad for
every stamp after the first. The run also fails if the stamps of either batch
are not accepted on consecutive cycles. With bit 20 of the miss counter held
at 0, the second read returns 1,024 and the run fails. The killed counters of
the slices pass bit 20 too, but no surviving slice mutant sits on those bits,
so the run is left out of the slice configuration to keep its mutant runs
short.

Some mutants stay out of reach of a short run or of any run at the stated
clocks, and we list them as survivors:

- A snapshot enable that ignores the pending carry while the acknowledge
  still waits for it. The snapshot taken at the carry edge lives for one clk
  cycle, because request_sync still differs from the acknowledge at the next
  edge, which takes the snapshot again and moves the acknowledge. The ring
  side copies the snapshot only after the synchronized acknowledge has
  toggled, or at the end of a ring reset, both long after that edge. The
  value could only reach ring_out if the request changed twice between two
  clk edges, a toggle and then a ring reset on the next ring_clk edge, which
  needs ring_clk edges less than one clk cycle apart. carry_snapshot
  therefore passes on this mutant.
- Bit 22 of the culled counter's snapshot in hsr_coarse, bit 20 of a
  slice's dropped counter, and bit 28 of the miss counter and of a dropped
  counter. The culled counter gains at most four a cycle and a dropped
  counter one, so bit 22 and bit 20 each need 1,048,576 cycles. Bit 28 needs
  67,108,864 cycles in the miss counter and 268,435,456 in a dropped
  counter. The bench runs at about 9,400 clk cycles a second, which puts a
  million cycles near two minutes, and the mutants check repeats every run
  for each mutant that the earlier runs leave alive. No counter can be
  preset, since ring writes to counters change nothing and the bench may not
  reach inside the design.
- An extra write to a window FIFO word while the pipeline stalls or the core
  is in reset. The word at the write pointer was read at the last advance,
  and without a reset the next advance writes it again before it is read. A
  core reset returns the pointer to 0, so the word is read during the first
  128 advances after the reset, before its own write. That quad leaves with
  no coverage, since the slot coverage is reset, and drops are not counted
  before the first wrap. Only disp_quad of a lane whose disp_valid is low
  changes, which the interface leaves undefined.

Results
-------

From the databases in build/ at the time of writing.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - SLVT share
     - Utilization
     - clk insertion (ps)
     - clk skew (ps)
     - ring_clk skew (ps)
   * - hsr_slice
     - 4_place
     - 3.1%
     - 55.6%
     -
     -
     -
   * - hsr_slice
     - 5_3_grt
     - 3.2%
     - 60.0%
     - 326.0 to 606.9
     - 280.9 (95.2 registers only)
     - 4.6
   * - hsr_coarse
     - 4_place
     - 5.2%
     - 56.6%
     -
     -
     -
   * - hsr_coarse
     - 5_3_grt
     - 3.9%
     - 58.9%
     - 237.2 to 401.9
     - 164.7 (74.3 registers only)
     - 3.4
   * - adige_hsr
     - 4_place
     - 1.5%
     - 19.5% of its channels
     -
     -
     -

- Both partitions fail utilization after timing repair, and grow further
  with the clock tree and hold buffers.
- In hsr_slice the SRAM clock pins span 326 to 607 ps against 384 to 479 ps
  for the registers. In hsr_coarse they arrive at 237 to 332 ps against 328
  to 402 ps. The SRAM clock targets of the back end set these offsets, so
  clk fails the 100 ps limit in both partitions while the registers alone
  meet it.
- The top's 4_place.odb in build/ has east channels of 12.096 um and fails
  channel_width. A floorplan from the current level settings gives west
  6.048, middle 7.560, north 8.100 and east 11.664 um and passes.
- The four-state simulation of the current RTL passes with 418 samples after
  reset. 101 stamps were accepted, 92 to 97 quads left on each lane and the
  ring read came back. With u_slice2's core reset cut, disp_valid[2] is
  unknown 14 cycles after release, and stamp_ready and the other lanes
  follow within five cycles.

Open items
----------

- The script reads one level. Skew across the hierarchy, with the
  partitions' insertion delays added to the top's arrival at their clk
  pins, is read by flat timing (scripts/flat_timing.tcl) instead.
- Wires of the clock are estimated from placement at every stage before
  6_final, as in the back end's reports; a routed database before 6_final
  (5_4_route) is not read with extracted parasitics.
- The simulation covers zero-delay function after reset only, and scan_out
  is constant until the chains are stitched into a netlist that the bench
  reads.
