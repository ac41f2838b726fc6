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
section). **Both partitions are signed off** in run S5
(runs/clean_signoff.rst): `make signoff` from a clean clone, started at
commit 701daca and taken on at commit 14fa7b4 in the same build while the
partitions were routing (make kept the stages whose inputs were unchanged;
later commits change records, documents and the pending list only). After
the pending rows that S5 showed stale were removed, `signoff run --record`
on S5's databases gave SIGNOFF PASS for hsr_slice and hsr_coarse, and
runs/signoff.csv holds their figures. S5's top, built on those partitions,
routed clean in 27 minutes, and its round ended with 0 router markers
(hold at FF from -7.5 to +10.1 ps on its extracted wires). Its sign-off
run was still going at this stop: slack, electrical, routing, LVS, IR and
the other checks that had ended passed, and clocks stayed open on two items,
clock slew 62.14 ps at TT on u_core_reset.rst_l_reg/CLK and port skew
46.3 ps at SS against 45.45 on one port register (signoff/pending). The
ECO revision and the project's own checks have not run on S5, so the
figures below for the top, flat timing and the revision are still R16's
and E4's.

What changed for S5, each traced on a named run:
- The detailed router spent 40 to 65 minutes an iteration on hsr_slice
  (S2: 3 h 10 min), because the tree builder gives each gated tree's root
  a non-default rule of its own (262 on the slice). The flow now takes
  them off before global routing on every level, as it did at the top:
  S5 routed the slice in 41 minutes and the top in 27 (runs T1, T3 and S5,
  runs/eco_round.rst).
- The routed repair round lays again only the nets whose M1 or M2 wires
  lie on its new cells (88 against 2,559 on the same route, runs S4 and
  T1). S5's rounds took the slice's hold from +1.5 to +8.1 ps and
  hsr_coarse's from -5.5 to +8.1 ps at FF on the extracted wires.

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

Layout figures come from the runs named in each row: S5 (the clean `make
signoff` of commit 14fa7b4, partitions signed off), R16 (the top on the F1
partitions' views) and E4 (the ECO revision on R16). The function figures come from
signoff's bench, coverage and mutant checks, which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | sign-off: hsr_slice +5.3 ps, hsr_coarse +3.6 ps (S5); top +81.9 ps (R16); flat across the levels +6.08 ps (R16) | S5, R16 | met on both partitions (S5); top not yet signed off on S5 |
| Hold | 0 ps at SS and FF, both modes | sign-off: hsr_slice +8.4 ps, hsr_coarse +3.9 ps at FF (S5); top +8.1 ps (R16); flat -0.04 ps at FF on two pins inside the F1 slices (R16) | S5, R16 | met on both partitions (S5); flat not yet run on S5 |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on the partitions | F1 | met on partitions |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC | CI early run | met in SDC |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; sign-off's port skew passes on both partitions (S5: 32.6 ps and 34.1 ps at SS against 45.45) and the top (R16) | S5, R16 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | budget in the specification's clocking section (80 ps a level and 5 ps on each level's mean at SS); flat over the registers 80.2 ps at SS and 57.6 ps at FF, 105.5 ps at SS with the F1 slices' old SRAM clock chains (R16), not yet run on S5's partitions; clock slew at TT: hsr_slice 52.7 ps, hsr_coarse 52.5 ps (S5), top 60.08 ps on one pin (R16) | S5, R16 | not shown on S5 (flat timing and the top not run) |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 6.5% (hsr_coarse), 0.8% (top) | F1, R9 | met |
| Utilization | 52% per partition at freeze | 51.7% (hsr_slice) and 52.0% (hsr_coarse) after placement repair; 54.6% and 53.8% with the clock tree and repairs | F1 | met at freeze |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | sign-off's ir check passes on both partitions (S5: hsr_slice 0.90% VDD and 0.98% VSS, hsr_coarse 0.81% and 0.79%) and on the top (R13 to R16; 69.4% in R9 before the channel straps) | S5, R16 | met |
| Cells | about 108,000 placed | 17,611 + 4 x 24,613 + 10,780 = 126,843 placed with buffers and taps | F1, R9 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2%; mutants caught: top 30 of 30 and 19 of 20, hsr_coarse 29 of 30 and 18 of 20, hsr_slice 29 of 30 and 16 of 20, with the directed partition runs | signoff --only design,bench,mutants on each level | met |
| DRC, LVS, routing, antenna | clean | sign-off's routing, LVS and DRC pass on both partitions after their rounds (S5) and on the top (R16); hsr_coarse's router left one spacing marker that sign-off's checks do not find (S5); the kit has no antenna rules | S5, R16 | met on partitions (S5); top not yet on S5 |
| Flat timing | across the hierarchy | every level's final netlist and SPEF (R16): func +6.08 ps setup at SS, -0.04 ps hold at FF, skew 80.2 ps; annotation complete; shift passes | R16 | not met by 0.04 ps |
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
