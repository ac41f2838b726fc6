Routed repair round, runs C1 and R10
====================================

Hold misses of a few ps were left on every level after routing (F1 and
R9), because the routed repair could only swap thresholds. Rerouting the
nets of new hold buffers had been tried on hsr_coarse's F1 route and
dropped: the detailed router laid every net again over its own wires::

    [INFO DRT-0157] Number of guides:     176384
    [INFO DRT-0184] Done with 82034 vertical wires in 2 frboxes and 61231 horizontal wires in 6 frboxes.
        Completing 30% with 237431 violations.

Cause
-----

The router takes every net that has guides, and a routed database keeps
the guides of all its nets. On hsr_coarse's F1 route 18,453 of 18,507 nets
carry guides and wires alike, so track assignment laid 143,265 new wires
for 7 changed nets, on top of the old ones.

Fix
---

flow/eco_round.tcl now clears the guides of every net whose pins did not
change, after the incremental global route has made guides for the changed
ones. The round is, in order:

- extraction in a session of its own (the extractor adds shapes to the
  database), with the deck's via resistance on the cut layers, as the
  sign-off sets it;
- the routed database with that SPEF at SS and FF, every placed cell
  locked and each net's pins noted, incremental global route started;
- the edits: slew and capacitance repair, hold repair with buffers, and at
  the top the port registers' clocks and the partitions' windows;
- legalization of new cells only, wires removed on every net whose pins
  changed or whose cells moved or changed size, incremental global route
  ended, guides cleared on the other nets, detailed route, antenna check.

Run C1: hsr_coarse, F1 route
----------------------------

The round ran on a copy of hsr_coarse's 5_4_route.odb of run F1 at three
threads, on a loaded machine::

    eco before: setup_ss_ps -6.8 hold_ff_ps -2.1 hold_ss_ps 0.9
    [INFO RSZ-0032] Inserted 37 hold buffers.
    eco after: setup_ss_ps -6.8 hold_ff_ps 8.0 hold_ss_ps 21.2
    eco round: 38 cells new, moved or resized, 76 nets changed, 38 wires removed
    eco round: guides kept on 76 nets
    [INFO DRT-0184] Done with 415 vertical wires in 2 frboxes and 291 horizontal wires in 6 frboxes.
    [INFO DRT-0199]   Number of violations = 145.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 42.

Hold at FF went from -2.1 to +8.0 ps on the round's estimate, and the
global route of the changed nets was small (706 track-assigned wires
against 143,265 before). The detailed router then kept 42 violations
through three iterations while its memory grew from 6 GB to 16 GB, and the
run was stopped. A net without guides cannot be ripped up, so a violation
between a new cell and a neighbouring net that kept its wires had no way
out. Setup was not repaired either: -6.8 ps before and after.

Two changes followed. Nets whose M1 to M3 guides cross a new or moved cell
are laid again with their own guides, as the changed nets are. Setup is
repaired by threshold swaps on the extracted wires, since repair_timing
-setup builds its trees from global routes, which a routed database read
anew does not hold::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2653/Y' and net 'net2572' at grid (28215, 77235): found route to 1 pins, expected 7

Without the incremental global route started, the same command crashed in
the global router's callback (signal 11 in grt::GlobalRouter::addDirtyNet),
which was the crash met in F1. On C1's database the swaps took setup from
-6.8 to +4.8 ps in five swaps, with hold unchanged.

Run C2: neighbouring nets
-------------------------

With the nets over the new cells laid again (837 of them besides the 76
changed ones), the router went from 2,728 violations after the first pass
to 117 after the second, and then stopped in the third::

    [ERROR DRT-1231] Pin c1_stamp\[5\]_reg/SI does not have access point

The nets of every cell within 1 um of a new or moved cell are now laid
again too, and a pin that still finds no access point has its net laid
again and the router run once more, up to three times.

Runs R10 and R11: the top
-------------------------

R10 rebuilt the top on the F1 partitions with the new grid and the round
(commit 85125f0, four threads). Its detailed route ended with no violation,
and the round at the top padded the stamp port registers' clocks (49 pads
on 29 leaf nets) and each partition's clock pin, inserted 318 hold buffers
and laid 2,626 nets again with no router marker. The round's own timing
read +10.0 ps of hold at FF, but the final extraction read -37.9 ps, on
the stamp port registers: the new clock nets had no wires in the round's
timing. A pad on one leaf net measured::

    before 559.7 ss, 257.9 ff
    padded, no estimate 603.0 ss, 275.6 ff
    padded, all estimated 700.0 ss, 312.7 ff
    padded, estimated 613.5 ss, 278.6 ff

The round now gives new and cut nets placement estimates and reads the
extracted wires back for every other net after each clock step. R11 ran the
round again with that change and swung the partitions between 59 ps early
and 20 ps late, because every buffer of a chain stepped at once and pads
were sized before their wires were estimated. It was stopped before its
detailed route. The balance now makes one step on each partition a round.

Runs R12 and R13
----------------

R12 repeated the round with one step a partition a round, and swung
hsr_coarse between 27.5 ps early and 22.7 ps late: a BUFx12 pad at its pin
adds about 50 ps, and the late branch took the pad out again. It was
stopped in its detailed route. R13 speeds up one chain buffer of a late
partition before a pad goes, and brought every partition within 5 ps of the
top's centre in three rounds::

    hierarchy round 0: top centre 633.7 ps, u_coarse -27.5, u_slice0 -47.6, u_slice1 -31.8, u_slice2 -47.2, u_slice3 -32.5
    hierarchy round 3: top centre 633.7 ps, u_coarse +4.8, u_slice0 -2.0, u_slice1 +2.9, u_slice2 -1.7, u_slice3 +2.3
    [INFO RSZ-0032] Inserted 399 hold buffers.
    eco round: 434 cells new, moved or resized, 3588 nets changed, 3154 wires removed
    eco round: 0 router markers

The sign-off run on R13 (build/signoff/adige_hsr_r13 of its scratch
build, on the F1 partitions' views):

.. list-table::
   :header-rows: 1

   * - Check
     - R9
     - R13
   * - ir
     - 69.4% VDD, 70.0% VSS
     - passes
   * - clocks, port skew at SS
     - 75.9 ps early, 561 of 1,258 over
     - passes
   * - clocks, clock slew at TT
     - 60.58 ps, 1 pin
     - 64.6 ps, 8 pins behind the round's BUFx4 pads
   * - slack, hold
     - -7.3 ps at FF, 87 endpoints
     - -3.8 ps at TT, 9 endpoints
   * - routing, lvs, parasitics
     - pass
     - 8 clock nets open
   * - electrical
     - pass
     - pass

Flat timing on R13 read hold -2.76 ps at FF (-19.83 ps on R9), setup
+6.08 ps at SS, and a skew of 119.5 ps at SS (574.3 to 693.8 ps; 140.6 ps on
R9). The round centres the partitions' windows from the latency in their
views, and flat timing finds the partitions' latest registers later than
that. The round's own timing still read +10.0 ps of hold where the final
extraction read -20.6 ps, and the eight open clock nets each miss one pin
beside the round's new cells. The round now sets the route step's routing
layers and gives every changed net fresh guides from a whole global route.

R14 ran that version on R10's route. Its detailed route ended with no
marker, and its sign-off run reads nearly as R13: ir passes, hold misses
by 4.4 ps at SS, 3.9 ps at TT and 4.0 ps at FF on 6 to 17 endpoints
(stamp_data[273] into its port register), clock slew 61.7 ps at TT on six
stamp port registers, and the same eight clock nets open::

    fail opens: 8 of 13446 signal nets open: net4671 (clkbuf_leaf_8_clk_regs/A on M1 at 333.963 148.095 um does not reach clkbuf_leaf_7_clk_regs/A), clknet_leaf_3_clk_regs (top_clock_pad_11/A on M1 at 173.583 154.305 um does not reach clkbuf_leaf_3_clk_regs/Y), ...

So neither the guides nor the layers caused them. Every open pin is a
clock buffer's input on M1 in the north channel or the east strip, where
the new M7 pair of the east strip and the channels' new stacks stand.
R10's own route was not signed off, so whether the opens come from the
round or from the route on the new grid is not known yet. The flow's final
report reads hold 15 to 30 ps worse than the sign-off on the stamp inputs,
because it times SS and FF in one session and the port budgets count from
the mean clock arrival; the sign-off times one corner at a time.

Run R15: the open clock nets
----------------------------

The eight open nets had wires in R14's route database (5_4_route) and none
after the round. Each is a net of a buffer that the round's clock steps
made faster by a threshold swap (seven drivers of late port registers and
the partitions' chain buffers). A swap keeps the footprint and the pins,
so the round neither counted those nets as changed nor kept their guides,
but the incremental global route takes the wires off the nets of a cell
whose master was swapped. Shown on R14's route database, in a session of
its own::

    before: wire _482dc0e3c2550000_p_odb__dbWire
    master BUFx12_ASAP7_75t_R
    after swap: wire _482dc0e3c2550000_p_odb__dbWire
    after end_incremental: wire NULL

(top_clock_pad_11 swapped to BUFx12_ASAP7_75t_L, net clknet_leaf_3_clk_regs.)
The round now notes which nets have wires when it starts, and lays again
every one that has none after ``global_route -end_incremental``. R15 ran the
round of commit b411ab9 on R14's route database (four threads, 45 minutes)::

    eco round: 434 cells new, moved or resized, 3588 nets changed, 3154 wires removed
    eco round: 8 nets lost their wires in the incremental global route
    eco round: guides kept on 3596 nets
    eco round: 0 router markers

The partitions' rounds swap thresholds for setup too, so they had the same
fault; no partition round had reached sign-off before this fix.

Sign-off on R15 (signoff run signoff/adige_hsr.toml --out
build/signoff/adige_hsr_r15 in the scratch build; F1 partitions' views):

.. list-table::
   :header-rows: 1

   * - Check
     - R14
     - R15
   * - routing, lvs, parasitics
     - 8 clock nets open
     - pass
   * - clocks, clock slew at TT
     - 61.7 ps, 6 pins
     - 61.6 ps, 6 pins (stamp_out[171] and its neighbours behind one BUFx4 pad)
   * - slack, hold
     - -4.4 ps at SS, -3.9 at TT, -4.0 at FF
     - -3.1 ps at SS (stamp_data[273]), -2.7 at TT, -7.3 at FF on 40 endpoints (tile_upd_data into their port registers)
   * - slack, setup
     - +48.8 ps
     - +92.7 ps
   * - ir, electrical, port skew
     - pass
     - pass

Flat timing on R15 (all four sessions ran): the annotation passes (1,593
drivers with nothing to extract, none with a load), setup +6.08 ps at SS,
skew 90.2 ps at SS (601.9 to 692.0 ps) and 57.5 ps at FF, hold -0.04 ps at
FF on two FIFO write-data pins inside the F1 slices, and shift mode passes
at both corners. Per level at SS (min, mean, max in ps)::

    clk level u_coarse registers 3247 min 621.8 mean 643.2 max 681.4
    clk level adige_hsr registers 2062 min 601.9 mean 621.2 max 644.3
    clk level u_slice0 registers 4988 min 608.1 mean 640.8 max 684.5
    clk level u_slice3 registers 4988 min 615.7 mean 648.3 max 692.0

Three causes remained, each traced on R15:

- Clock slew: pad port_clock_pad_24 (BUFx4) stood at the north end of its
  20 stamp port registers, which spread over 61 um of the west strip
  (y 82 to 143 um); the round's placement estimate read them under 62 ps
  at SS, so nothing was split. Pads now stand at the middle of their
  registers, and pad nets that spread over 30 um are split.
- Input hold: the round read the SDC before the extracted wires, so the
  port budgets' reference register was picked on unloaded wires, and the
  port-clock steps then moved the mean from 592.3 to 615.9 ps. The round
  now reads the SDC again after the wires and after the clock steps.
- Centring: the round put the top's window middle at 633.7 ps, where the
  extraction read 623.1 ps (40 registers of u_ring_master on one leaf net
  read 662 ps in the round and 644 ps at the end, a probe of the round on
  R14's route database), and the partitions' views put their registers
  13 to 18 ps earlier than flat timing. The views were written with no
  transition at the clock ports; hsr_slice's SS view gives 408.6 ps of
  latest insertion delay at none and 420.0 ps at 30 ps. The top delivers
  29 to 35 ps at SS, 20 to 24 at TT and 16 to 19 at FF at the partitions'
  clk pins (R15). The views now take those transitions, and the round
  matches the levels' mean arrivals, which moved by 1.5 ps between the
  round and the extraction.

Run R16: views at the pins' transition, means matched
-----------------------------------------------------

R16 repeated the round and the finishing stage on R10's route with the
scripts of commit b0f8e50: the F1 partitions' views written again at the
top's clock-pin transitions (hsr_slice's latest insertion delay at SS from
408.6 to 419.6 ps, hsr_coarse's from 310.4 to 322.4 ps), the round reading
the SDC again after the wires and the clock steps, matching the levels'
means, and splitting pad nets over 30 um (11 pad nets split). Four threads,
49 minutes for the round::

    eco before: setup_ss_ps 98.9 hold_ff_ps -16.4 hold_ss_ps -5.0
    hierarchy round 0: top mean 619.0 ps, u_coarse -8.9, u_slice0 -27.3, u_slice1 -11.6, u_slice2 -27.0, u_slice3 -12.3
    hierarchy round 7: top mean 619.0 ps, u_coarse +3.1, u_slice0 +2.0, u_slice1 +2.1, u_slice2 +2.3, u_slice3 +1.5
    eco after: setup_ss_ps 87.2 hold_ff_ps 10.0 hold_ss_ps 22.6
    eco round: 525 cells new, moved or resized, 4150 nets changed, 3625 wires removed
    eco round: 6 nets lost their wires in the incremental global route
    eco round: 0 router markers

Sign-off (build/signoff/adige_hsr_r16 in the scratch build):

.. list-table::
   :header-rows: 1

   * - Check
     - R15
     - R16
   * - slack, hold (worst corner)
     - -7.3 ps at FF, 40 endpoints
     - +8.1 ps, every mode and corner
   * - slack, setup
     - +92.7 ps
     - +81.9 ps
   * - clocks, clock slew at TT
     - 61.6 ps, 6 pins
     - 60.08 ps, 1 pin (u_core_reset.rst_l_reg)
   * - clocks, port skew
     - passes
     - passes
   * - routing, lvs, parasitics, ir, drc, electrical
     - pass
     - pass

The run's verdict is FAIL only because the pending rows on routing, LVS,
parasitics and slack list misses that R16 no longer has; levels and record
stay open. Flat timing (all four sessions):

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - skew at SS
     - 90.2 ps (601.9 to 692.0)
     - 80.2 ps (594.3 to 674.5)
   * - skew at FF
     - 57.5 ps
     - 57.6 ps
   * - setup at SS
     - +6.08 ps
     - +6.08 ps
   * - hold at FF
     - -0.04 ps (inside the F1 slices)
     - -0.04 ps (the same two FIFO write-data pins)
   * - annotation
     - complete
     - complete

Per level at SS (min, mean, max in ps)::

    clk level u_coarse registers 3247 min 601.7 mean 623.1 max 661.2
    clk level adige_hsr registers 2062 min 594.3 mean 618.1 max 644.9
    clk level u_slice0 registers 4988 min 598.2 mean 630.8 max 674.5
    clk level u_slice3 registers 4988 min 596.2 mean 628.8 max 672.5

The round had put the slices within 2.3 ps of the top's mean; flat timing
reads them 10.7 to 12.7 ps after it. From the final extraction's clock pin
arrivals (u_slice0/clk 235.5 ps at SS), the views put the slices' mean
19.4 ps before flat timing. The views hold no derate, and the flat
sessions derate every delay inside the partitions by 5%: 5% of the
slice's 419.6 ps closes all but 1.6 ps of it (hsr_coarse: 8.9 ps before,
7.3 ps the other way after). The top's clock steps now scale the views'
insertion delay by the derate. The one clock-slew miss is a leaf net of the
top's own tree, which read 71.4 ps at SS in the flow's extraction; the
top's tree step now splits slow leaf nets as the partitions' does, and the
round splits any leaf net over 66 ps at SS on the extracted wires (the
next slowest read 63.9 ps, under 55 at TT).

R16's routed top (runs/images/adige_hsr_routed.png, written by
``make picture-adige_hsr`` on R16's final database): hsr_coarse at the west,
the four slices, the M7 straps over the partitions and the channels' own
straps.

Runs T1 and T3: the router's time on hsr_slice
----------------------------------------------

S2's detailed route of hsr_slice took 3 h 10 min at six threads, against
43 minutes for hsr_coarse, and S4's round on the same route spent 57
minutes in the router's first iteration alone. T1 and T3 ran the round on
a copy of S2's slice route, at six threads, with the neighbour rule of
commit 14fa7b4 (T3 with one test-only line, below).

Neighbours. The round laid again every net whose M1 to M3 guides crossed a
new or moved cell's box widened by 1 um, and the nets of the cells beside
them: 2,559 nets besides those of its 74 new cells in S4. It now lays again
only the nets whose own M1, V1 or M2 wire shapes lie on a new or moved
cell; the clean-up passes that follow the router lay again any net that a
marker still names. T1::

    eco round: 88 neighbouring nets laid again
    eco round: 74 cells new, moved or resized, 234 nets changed, 88 wires removed

Still the router's first iteration took 47 minutes for 234 nets (S4: 57
for 2,705). It sweeps the whole die in every iteration, and each worker
took as long with a handful of nets as with many.

Cause. hsr_slice carries 262 non-default rules, one for the root of each
gated tree that the tree builder made, on 535 clock nets; hsr_coarse has
7 on 17 nets. T3 took the rules off every net before the router, with the
rest as in T1::

    T3: non-default rules taken off 535 nets
    [INFO DRT-0199]   Number of violations = 791.
    [INFO DRT-0267] cpu time = 00:47:31, elapsed time = 00:08:39, memory = 9587.72 (MB), peak = 11130.39 (MB)
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 0.
    eco round: 0 router markers
    STAGE hsr_slice done: 1706 s

.. list-table::
   :header-rows: 1

   * - Run
     - Nets laid again
     - First iteration
     - Markers after it
     - Router to the end
   * - S4 (old neighbours, rules kept)
     - 2,705
     - 57 min
     - 8,975
     - stopped after the second iteration
   * - T1 (new neighbours, rules kept)
     - 234
     - 47 min
     - 2,142
     - stopped in the second iteration
   * - T3 (new neighbours, rules off)
     - 234
     - 9 min
     - 791
     - 20 min, 0 markers

The round's own timing was the same in T1 and T3 (setup +7.5 ps at SS,
hold +8.0 ps at FF, from -2.2 ps). The flow now takes the tree's
non-default rules off every level's nets before global routing, as it did
at the top already (flow/route.tcl), so the route and the round both run
without them; sign-off times the clock on the wires as they are laid. The
machine was shared with other runs during T1 and T3, so their times are
upper bounds.
