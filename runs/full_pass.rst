First full pass, run F1
=======================

F1 took every level from synthesis to a routed, filled GDS at the outlines
of RTL freeze, and ran the sign-off command in full on each. The partitions
were built with ``make backend-<level>`` (the stages of doc/backend.rst) and
the top with the same flow and its own clock step, on the final views of
the partitions. Scripts are those of commits 7eab958 to 9532922 for the
partitions and of the top's flow merged after them. Slack is at SS for setup
and FF for hold.

Three changes came out of this pass before it was complete, each from a
report line:

- The SRAM clock chains were set from slacks read before timing repair and
  ended up to 110 ps ahead of the registers in hsr_coarse, which alone broke
  the 100 ps of skew across the hierarchy. They are now held to 30 ps before
  the registers' mean. The coarse read path then missed setup after the tree::

    cts before repair: setup_wns_ss_ps -84.5 hold_wns_ff_ps -55.1
    setup_wns_ss_ps -46.6 (after repair)

  120 ps of it was the wire from the far bank's read pins to the gathered
  32-bit entry (rdata_out load 28.9 fF, the AO222 after it 123 ps). Each
  bank now tests its own word, and the clock tree then closed at +3.6 ps.
- The outlines were scaled from run P4's placed utilization to 52%, and
  hsr_coarse widened once more for the 1,418 cells of the per-bank test.
- A second review of the plan gave DR-14 to DR-16. DR-16 changed the guard
  load to R_MAX + 139, which rebuilt hsr_coarse once more from synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - hsr_coarse
     - hsr_slice
   * - placement (setup / hold), utilization
     - +3.0 / +8.7 ps, 52.0%
     - -1.1 / +9.7 ps, 51.7%
   * - clock tree, before repair
     - -84.5 / -55.1 ps
     - -38.6 / -36.1 ps
   * - clock tree, after repair
     - +3.6 / +2.6 ps
     - +9.9 / +2.4 ps
   * - global route, before and after repair
     - -17.5 / -15.2 ps, then +5.1 / +8.0 ps
     - -32.8 / -33.3 ps, then +9.2 / +8.0 ps
   * - overflow
     - 0 (31.6% of resources used)
     - 0
   * - detailed route, violations by pass
     - 3,916, 443, 233, 7, then 0 after 18 passes, 39 min
     - 8,227, 1,151, 825, 16, then 0 after 15 passes, 158 min
   * - routed repair (threshold swaps)
     - -6.8 / -2.1 ps to +4.8 / -2.1 ps, 5 faster and 6 slower
     - +6.1 / -3.0 ps, 4 slower, hold unchanged
   * - final, extracted (setup SS / hold FF / hold SS)
     - +4.8 / -2.1 / +12.2 ps
     - +6.1 / -3.0 / +7.2 ps
   * - cells, cell area, utilization
     - 17,611, 2,554 um2, 53.8%
     - 24,613, 3,905 um2, 54.6%
   * - scan chains (clk, ring_clk), shift simulation
     - 3,247 and 148 flops, pass; cut chain fails
     - 4,988 and 116 flops, pass; cut chain fails

The slice's detailed routing took 158 minutes on six threads with the
machine shared, most of it in the first two passes (M2 end-of-line
keep-outs, 2,634 of the first 8,227). hsr_coarse routed in 39 minutes.

Routed repair
-------------

The first routed repair inserted hold buffers and routed their nets again.
The detailed router then laid every net again over its old wires::

    Completing 30% with 237872 violations.

with a whole and with an incremental global route alike, and repair_timing
-setup crashed with the SPEF loaded (signal 11). The repair now swaps
threshold flavours only. Its first version wrote the database after
extraction, which drops the router's patches, and sign-off found them
missing::

    fail rules/Min_Area/M2: 7542 in .../routing/violations.txt
    fail rule/V1.M2.EN.2: 7782 of 'enclosure of V1 by M2 on one side : 5nm'

The swaps are now chosen in one session and applied in another, and the
second sign-off run of hsr_coarse passed routing, DRC and LVS.

Sign-off of hsr_coarse
----------------------

``signoff run signoff/hsr_coarse.toml -j 4 --record`` on the final layout
passes lock, size, design, equiv, rtl, structure, crossings, placement,
macros, grid, antenna, routing, parasitics, corners, drc (no judged marker),
lvs, ir, power (43.2 mW), clocks, constrained, exceptions, sdc, bench,
coverage and gatesim. It fails on::

    fail hold/func/TT: -0.003706 ns (at least 0), tile_upd_in[34] to u1_row[12]_reg/D
    fail hold/func/FF: -0.003451 ns ... 5 of 7351 endpoints miss, by 0.01043 ns in all
    fail slew/func/SS: 39 pins over; worst _19020_/A 0.3633 ns (at most 0.32)
    fail all: 66.667 % (at least 85), 20 of 30 caught

- The hold misses are an input port path and the read address of tile bank
  2, whose drivers are RVT already, so no threshold swap can slow them.
- The slew misses are loads of nets with up to 87 pins behind the
  placement's repair buffers (BUFx10 place2589). Their extracted slew is 13%
  over the limit, where repair_design at global route kept 20% of margin on
  the estimate.
- The mutant survivors at this level are single tile-valid bits, one SRAM
  half-word mask, two depth-comparator bits and ring-node bits.

Sign-off of hsr_slice
---------------------

``signoff run signoff/hsr_slice.toml -j 4 --record`` passes every check but
two, mutants included (one survivor in the draw, a FIFO write enable stuck at
1, and four in the control draw). It fails on::

    fail hold/func/FF: -0.003039 ns (at least 0), u_scoreboard.r3_payload[132]_reg/QN
      to u_window.g_fifo[2].u_sram.u_macro/wdata_in[0]; 12 of 10957 endpoints miss
    fail slew/func/FF: 21 pins over; worst _20836_/A2 0.3285 ns (at most 0.32)

The hold misses are FIFO write-data pins fed straight from RVT registers.
Its setup slack is +6.1 ps at SS (signoff's figure for hsr_coarse is
+1.0 ps), its power 54.5 mW at TT.

scripts/check_targets.tcl on the final databases: SLVT 4.3% and 6.5%,
utilization 54.6% and 53.8% (51.7% and 52.0% after placement repair), clk
skew 108.8 ps in the slice with its SRAM pins (78.2 ps over registers, so
the slice fails the 100 ps) and 82.7 ps in hsr_coarse.

The top
-------

The top was placed and its clock tree built on the final views of both
partitions (``make backend-adige_hsr`` with the partitions' views held as
they are). After placement it is at +1.2 ps setup and +9.9 ps hold, 8,910
cells and 18.9% of the channels' rows. Its own chains hold 2,062 flops (clk)
and 134 (ring_clk). After its clock tree it is at +8.5 ps setup and +3.4 ps
hold, and the flow's estimate of skew across the levels is 96.7 ps at SS.

Its global route ends with overflow, as in every trial before it::

    Total          1219267        335732           27.54%            14 /  9 / 4603
    [ERROR GRT-0116] Global routing finished with congestion.

Over the partitions only M7 is free, and it runs vertically, so every turn
of a top net happens in a channel. The overflow lies on M2 to M6 over the
partitions' edges and where the middle channel meets the east strip. The
top therefore has no routed database, GDS or whole sign-off run.

Run T4 (doc/backend.rst, Top level) is the same top on the same views.
scripts/flat_timing.tcl read the partitions' final netlists and SPEF with
the top's clock-tree netlist and estimated parasitics: func +6.1 ps setup
at SS and +0.04 ps hold at FF, skew across the levels 96.5 ps over the
registers and 101.4 ps with the SRAM clock pins. Every session fails its
annotation check, since 1,601 of the top's drivers have no extracted
parasitics.

Not run or not met
------------------

- Hold buffers on a routed database (the routed repair can only swap
  thresholds), and a fanout limit for the slew misses.
- A finer last stage for the SRAM clock chains (the slice's skew).
- The top's global route, and with it the top's GDS, its whole sign-off run,
  the flat timing across the hierarchy and the top's scan shift simulation
  on a final netlist. Runs R1 to R9 (top_route.rst) later routed the top to
  GDS; its sign-off run there left out drc and gatesim.
- The mutant draw of hsr_coarse (20 of 30), which needs directed tests for
  single tile-valid bits, one SRAM half-word mask and the depth comparator.
- The partitions were built with the scripts before the top's flow was
  merged. The merge, and the top's changes of runs R1 to R9 in common.tcl,
  floorplan.tcl, route.tcl, eco.tcl and finish.tcl, act only where the
  level is adige_hsr or where a level names partitions, so a rebuild of
  the partitions should give the same result; it was not run, and make
  will rerun their stages on the changed content.
