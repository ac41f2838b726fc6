# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

The design is **not signed off**. The RTL is frozen (commit 50d3bc2, see
the specification's RTL freeze section). A `make signoff` from a clean
checkout of commit 53ab90f (run S1, runs/clean_signoff.rst) rebuilt both
partitions with no routing violation: hsr_slice is OPEN (hold -4.6 ps, slew)
and hsr_coarse FAILS on clock slew (61.3 ps at TT against 60) besides its
open setup (-6.4 ps), hold and slew. Its top, still with the flow before
the channel straps and the routed round, FAILS on record and is open on IR
drop (85.6%), hold, port skew and levels; the four-state and scan shift
simulations pass, and check_targets fails on the slice's skew with SRAM
clock pins (108.8 ps). The flow has since gained a routed repair round
with hold buffers (runs/eco_round.rst), SRAM clock taps on the register
tree, slew margins, and top-level power straps for every channel
(runs/top_ir.rst). On the F1 partitions the top built with it (run R13)
passes the sign-off's static IR drop (69.4% before) and port skew, misses
hold by up to 3.8 ps on 9 endpoints and clock slew by 4.6 ps, and has 8
clock nets open after the round; a second version of the round (R14) left
the same 8 open, and their cause is not traced yet.
Flat timing across the levels on R13 misses hold by 2.8 ps and the 100 ps
skew target (119.5 ps). The ECO revision's scripts, sign-off configuration
and checks are written and the revision was built in a scratch clone only.
signoff/pending lists every open item.

![Routed hsr_slice, run F1: five SRAMs along the north edge, the through lane along the south half](runs/images/hsr_slice_routed_small.png)

## Targets and results

Layout figures come from the clean run S1 for the partitions and from run
R13 (the top on the F1 partitions' views) for the top. The function figures
come from signoff's bench, coverage and mutant checks, which `make ci`
repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | sign-off: hsr_slice +9.0 ps, hsr_coarse -6.4 ps (an output path) (S1); top +53.2 ps extracted (R13); flat across the levels +6.1 ps (R13) | S1, R13 | not met on hsr_coarse |
| Hold | 0 ps at SS and FF, both modes | sign-off: hsr_slice -4.6 ps, hsr_coarse -3.0 ps (S1); top -3.8 ps at TT on 9 endpoints (R13); flat -2.8 ps at FF (R13) | S1, R13 | not met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on the partitions | F1 | met on partitions |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC | CI early run | met in SDC |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; sign-off's port skew passes on both partitions (S1) and the top (R13) | S1, R13 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | budget in the specification's clocking section (80 ps a level and 5 ps centring at SS); flat across the levels 119.5 ps at SS, 57.3 ps at FF (R13); clock slew 61.3 ps (hsr_coarse, S1) and 64.6 ps (top, R13) at TT against 60 | S1, R13 | not met |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 6.5% (hsr_coarse), 0.8% (top) | F1, R9 | met |
| Utilization | 52% per partition at freeze | 51.7% (hsr_slice) and 52.0% (hsr_coarse) after placement repair; 54.6% and 53.8% with the clock tree and repairs | F1 | met at freeze |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | sign-off's ir check passes on both partitions (S1) and on the top (R13; 69.4% in R9 before the channel straps) | S1, R13 | met |
| Cells | about 108,000 placed | 17,611 + 4 x 24,613 + 10,780 = 126,843 placed with buffers and taps | F1, R9 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2%; mutants caught: top 30 of 30 and 19 of 20, hsr_coarse 29 of 30 and 18 of 20, hsr_slice 29 of 30 and 16 of 20, with the directed partition runs | signoff --only design,bench,mutants on each level | met |
| DRC, LVS, routing, antenna | clean | routing and LVS clean on both partitions (S1); the top has 8 clock nets open after the routed round (R13), clean before it (R9); the kit has no antenna rules | S1, R9, R13 | not met at the top |
| Flat timing | across the hierarchy | every level's final netlist and SPEF (R13): func +6.1 ps setup at SS, -2.8 ps hold at FF, skew 119.5 ps; the annotation now passes but for the 8 open clock nets | R13 | not met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | scripts, SDC, sign-off configuration and cell count in eco/ and signoff/; built only in a scratch clone: stamp +27.8 ps, dispatch +223.1 ps at SS, 0 cells added or moved, 3 resized (E3) | E0 to E3 | not built in build/ |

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
