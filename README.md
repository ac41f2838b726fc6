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
the specification's RTL freeze section). In the first full pass (run F1,
runs/full_pass.rst) both partitions were routed to GDS at the freeze
outlines with no routing violation, and the sign-off command ran on each in
full: every layout check passes (DRC, LVS, routing, antenna, grid, IR drop),
and each fails on hold by 3 to 4 ps at a few endpoints and on slew at a few
high-fanout nets. The top is routed with no routing violation and has a GDS
that holds every partition's GDS (run R9, runs/top_route.rst), after its
global route was taken from 4,603 overflows to none. Its whole sign-off
run passes routing, LVS, DRC (no judged marker) and 20 more checks, and
leaves hold (up to 7.3 ps at FF), the stamp port registers' clock skew
and the top's static IR drop (about 70% in the west strip) open, and flat
timing across the levels misses hold and the 100 ps skew target. signoff/pending lists every open item.

![Routed hsr_slice, run F1: five SRAMs along the north edge, the through lane along the south half](runs/images/hsr_slice_routed_small.png)

## Targets and results

Layout figures come from run F1 on the freeze outlines for the partitions
and from run R9 for the top. The function figures come from signoff's
bench, coverage and mutant checks on commit 50d3bc2, which `make ci`
repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | routed and extracted: hsr_slice +6.1 ps, hsr_coarse +4.8 ps, top +90.5 ps (signoff: setup met at every corner); flat across the levels +6.1 ps | F1, R9 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice -3.0 ps at FF (12 SRAM write-data pins), hsr_coarse -3.7 ps at TT; top -7.3 ps at FF on 87 endpoints (input ports and stamp registers into hsr_coarse); flat -19.8 ps at FF | F1, R9 | not met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on the partitions | F1 | met on partitions |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC | CI early run | met in SDC |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; signoff's clocks check passes port skew on both partitions | F1 | met on partitions |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | hsr_coarse 82.7 ps, hsr_slice 108.8 ps with SRAM clock pins (78.2 ps over registers) (F1); flat across the levels 140.6 ps at SS, 79.6 ps at FF (R9) | F1, R9 | not met |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 6.5% (hsr_coarse), 0.8% (top) | F1, R9 | met |
| Utilization | 52% per partition at freeze | 51.7% (hsr_slice) and 52.0% (hsr_coarse) after placement repair; 54.6% and 53.8% with the clock tree and repairs | F1 | met at freeze |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | signoff's ir check passes on both partitions at 2%; the top drops 69.4% (VDD) and 70.0% (VSS), worst in the west strip | F1, R9 | met on partitions; top not met |
| Cells | about 108,000 placed | 17,611 + 4 x 24,613 + 10,780 = 126,843 placed with buffers and taps | F1, R9 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2%; mutants caught: top 30 of 30 and 19 of 20, hsr_coarse 29 of 30 and 17 of 20, hsr_slice 29 of 30 and 16 of 20, with the directed partition runs | signoff --only bench,mutants on each level at commit b78b1dc | met |
| DRC, LVS, routing, antenna | clean | clean on both partitions and on the top (no judged DRC marker, on the 116 of 578 windows that signoff drew at the top; LVS traces metal and vias to the cells' pins; the kit has no antenna rules) | F1, R9 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func +6.1 ps setup at SS, -19.8 ps hold at FF; shift +703.9 ps and -3.3 ps; 1,593 drivers without parasitics | R9 | not met |
| ECO revision | second revision with tighter budgets | not built | | open |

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
