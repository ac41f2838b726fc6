# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

The design is **not signed off** as a whole, and release 1.0 is not made.
The RTL is frozen (commit 50d3bc2, see the specification's RTL freeze
section). **Both partitions are signed off** in run S6
(runs/clean_signoff.rst): `make signoff` from a clean clone, started at
commit 62390ed and taken on in the same build with the stages that now
follow the routed repair round (commits a527207 to cf0240f; make kept
every stage whose inputs were unchanged). make's own sign-off runs gave
SIGNOFF PASS for hsr_slice (setup +5.5 ps, hold +7.2 ps) and hsr_coarse
(setup +3.3 ps, hold +8.2 ps), 28 checks passed each, record included.
The top has no sign-off run of the current flow: S6's first top build
routed and repaired clean (round and fix step: setup +79.1 ps, hold +8.0
ps at FF on extracted wires, 0 router markers), and once hsr_coarse's
views changed make began it again; that build was in its clock tree step
at this stop. signoff's clocks and slack checks alone, run on that
first build with the partitions' final databases, passed: port skew
44.6 ps at SS against 45.45, clock slew 40.9 ps, setup +79.1 ps, hold
+8.3 ps. The top's last whole sign-off (S5 taken on at commit 36878ca)
had left clocks open on port skew, 53.6 ps at u_stamp_port.stamp_ready_reg.
The ECO revision and flat timing have not run on S6.

What changed for S6, each traced on a named run:
- The routed round judges its edits on placement estimates of the nets
  that it changes. On S6's hsr_coarse it read setup +3.1 ps and hold +8.0
  ps, and sign-off -14.6 ps and -5.8 ps. A fix step now reads the round's
  database with its wires extracted anew and repairs what misses there
  (hsr_coarse: 174 hold buffers, setup +3.4 ps and hold +8.0 ps at FF);
  a last swap step makes threshold swaps on the extracted wires where
  setup still misses (two stages, -0.5 to +3.3 ps).
- hsr_coarse's tile_upd_in[17] pin starts 55 nm above the end of a VSS
  strap on M5, and each route after a hold buffer reached it by the M4
  track under that end (six to eight spacing markers). A pin-access step
  lays such a net again with M4 kept off the via's place there, with the
  nets beside it: 0 markers.
- The top's round keeps the tree step's hold uncertainty on the
  dispatcher's D1 registers (commit 62390ed) and then needed more hold
  buffers than the 5% that the round allows (RSZ-0060 at 656); the top's
  round now allows 15% (flow/top_eco.tcl).

What the flow has shown before, each in a scratch build and named by run
(runs/eco_round.rst):
- On the F1 partitions' views, the top built with the routed round of
  commit b0f8e50 (run R16) passes sign-off slack at every mode and corner (hold +8.1 ps,
  setup +81.9 ps), routing, LVS, parasitics, DRC, static IR drop and port
  skew, and misses clock slew on one pin (60.08 ps at TT against 60).
  Flat timing across the levels on R16 passes setup (+6.08 ps) and the
  100 ps skew target over the registers (80.2 ps at SS, 57.6 ps at FF),
  with complete annotation, and misses hold by 0.04 ps on two FIFO
  write-data pins inside the F1 slices; with the F1 slices' old SRAM clock
  chains the skew with SRAM clock pins is 105.5 ps.
- The ECO revision built on R16's base (run E4) meets setup (+4.9 ps) and
  hold (+8.2 ps) at sign-off with the stamp input at 55% and the dispatch
  output at 50%, with 0 of 10,880 cells added or moved; it failed grid on
  its fill's supply pins, fixed since and not rebuilt.

signoff/pending lists every open item.

![Routed hsr_slice, run F1: five SRAMs along the north edge, the through lane along the south half](runs/images/hsr_slice_routed_small.png)

## Targets and results

Layout figures come from the runs named in each row: S6 (the clean `make
signoff` of commit 62390ed taken on to commit cf0240f, partitions signed
off), S5 taken on at commit 36878ca (the top's last whole sign-off run),
R16 (the top on the F1 partitions' views) and E4 (the ECO revision on
R16). The function figures come from
signoff's bench, coverage and mutant checks, which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | sign-off: hsr_slice +5.5 ps, hsr_coarse +3.3 ps (S6); top +81.9 ps (R16), slack passed on S5 taken on at 36878ca; flat across the levels +6.08 ps (R16) | S6, S5, R16 | met on both partitions (S6); top not signed off |
| Hold | 0 ps at SS and FF, both modes | sign-off: hsr_slice +7.2 ps, hsr_coarse +8.2 ps at FF (S6); top +8.1 ps (R16); flat -1.22 ps at FF into u_dispatcher.dead_payload (S5 taken on at 36878ca) | S6, S5 | met on both partitions (S6); flat not met, not run on S6 |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on the partitions | F1 | met on partitions |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC | CI early run | met in SDC |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; sign-off's port skew passes on both partitions (S6: 32.8 ps and 39.8 ps at SS against 45.45); the top missed it at 53.6 ps on u_stamp_port.stamp_ready_reg (S5 taken on at 36878ca) and met it at 44.6 ps in signoff's clocks check alone on S6's first top build | S6, S5 | met on partitions; the top has no whole run of the current flow |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | budget in the specification's clocking section (80 ps a level and 5 ps on each level's mean at SS); flat over the clk registers 103.4 ps at SS and 73.8 ps at FF, with the SRAM clock pins inside that window (S5 taken on at 36878ca); clock slew: hsr_slice 49.0 ps, hsr_coarse 50.1 ps (S6), the top 40.9 ps (clocks check alone on S6's first top build) | S6, S5 | not met (flat 103.4 ps at SS); not run on S6 |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 6.5% (hsr_coarse), 0.8% (top) | F1, R9 | met |
| Utilization | 52% per partition at freeze | 51.7% (hsr_slice) and 52.0% (hsr_coarse) after placement repair (F1); finished 55.1% and 54.1% (S6), against the project's band of 49 to 55% for the finished slice | F1, S6 | met at freeze; the slice's finished figure is over the project's band (pending) |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | sign-off's ir check passes on both partitions (S6: hsr_slice 0.98%, hsr_coarse 0.86% at the worse rail) and on the top (R13 to R16 and S5; 69.4% in R9 before the channel straps) | S6, R16 | met |
| Cells | about 108,000 placed | 17,611 + 4 x 24,613 + 10,780 = 126,843 placed with buffers and taps | F1, R9 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2%; mutants caught: top 30 of 30 and 19 of 20, hsr_coarse 29 of 30 and 18 of 20, hsr_slice 29 of 30 and 16 of 20, with the directed partition runs | signoff --only design,bench,mutants on each level | met |
| DRC, LVS, routing, antenna | clean | sign-off's routing, LVS and DRC pass on both partitions (S6, 0 router markers after the pin-access step) and on the top (R16); the kit has no antenna rules | S6, R16 | met on partitions (S6); top not signed off |
| Flat timing | across the hierarchy | every level's final netlist and SPEF (S5 taken on at 36878ca): func at SS failed on skew (103.4 ps), func at FF on hold (-1.22 ps); annotation complete; shift passes | S5 | not met; not run on S6 |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | built on R16's base (E4): sign-off setup +4.9 ps and hold +8.2 ps with the stamp input at 55% and the dispatch output at 50%, 0 of 10,880 cells added or moved, frozen passes; grid failed on the fill's supply pins (fixed, not rebuilt); not built in build/ | E4 | not met (grid, clock slew) |

## Test

The test command is

    make ci

which .ci/run calls. It runs signoff's bench, coverage and mutant checks on
the RTL, synthesizes every level, places hsr_slice through global placement
with the flow and floorplan checks (each also shown failing on a planted
fault), and runs signoff's early check on every level. It takes about 15
minutes on 15 cores.

## Tools

The project needs the `signoff` command, which is its sign-off: only
SIGNOFF PASS from `signoff run signoff/<level>.toml` at every level counts as
signed off. It also needs Yosys with `read_slang`, OpenROAD with OpenSTA,
Verilator 5, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and
Debian's `rumur` for `make model` (the protocol models, run outside CI).

## Building

| Command | Result |
|---|---|
| `make synth-<level>` | netlist in build/<level>/synth/ |
| `make place-<level>` | floorplan with scan swap, power grid, placed database in build/<level>/ |
| `make backend-<level>` | scan stitching, clock tree, routing, routed repair, GDS, netlist, SPEF, LEF and Liberty per corner, scan shift simulation |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the project's own checks (hours) |
| `make eco` | the ECO revision of the top in build/adige_hsr_eco/ from the base's final database |
| `make handoff` | GDS, netlist, LEF, Liberty and SPEF per corner, SDC per mode and pin order of every level and revision in build/handoff/, with checksums |
| `make flat-timing` | every level's final netlist and SPEF in one session per mode and corner |
| `make check-eco-count` | cells added or moved by the ECO revision, at most 3% |
| `make check-targets-<level>` | SLVT share, utilization, insertion delay and skew |
| `make check-floorplan-<level>` | floorplan and scan targets on the placed level |
| `make picture-<level>` | routed layout picture in runs/images/ |
| `make model` | the two Murphi models |

Levels are hsr_slice, hsr_coarse and adige_hsr. The top needs the
partitions' views first (`make backend-<partition>`, or `make views` for
views of their placed databases). A stage is rebuilt when the content of one of its inputs changes.

## Contents

| Path | Contents |
|---|---|
| rtl/ | RTL, one module per file |
| tb/ | testbench, reference model and simulation models of the SRAM and clock gate |
| model/ | Murphi models of the ownership protocol and the scoreboard pipeline |
| doc/ | specification, interface, design review, constraints, floorplan |
| flow/ | synthesis, SDCs by mode and level, and one script per layout stage |
| scripts/ | CI, flow check and floorplan check |
| signoff/ | locked limits, sign-off configurations and the pending list |
| runs/ | run table, run records and layout pictures |
