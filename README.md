# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

![Placed top level: hsr_coarse at the west, the four slices, and the top's channels](runs/images/adige_hsr_small.png)

The design is **not signed off**. Every level is placed on its floorplan with
timing within 5% of the period, and the RTL passes its testbench, coverage
and mutant checks. A first back-end trial (run B1, runs/backend_trial.rst)
stitched the scan chains and built clock trees and global routes of both
partitions without overflow and with positive slack. Detailed routing, GDS,
the top's back end and the whole `signoff` run are the next work, and
signoff/pending lists every open item.

## Targets and results

Layout figures come from run P4 (runs/trial_netlist.rst), which rebuilt
every level from a clean checkout of commit 6e69345. The function figures
come from `make ci` on the same commit, and the mutant count from signoff's
mutant check on commit d73ad53.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | placed WNS +7.0 ps (hsr_slice), -8.4 ps (hsr_coarse), +2.4 ps (top), ideal clocks | P4 | placed only |
| Ring clock, shift mode | 10 ns | constrained in both modes, early sign-off passes | CI | not timed after layout |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC | CI early run | met in SDC |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst | CI early run | met in SDC |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | partitions only: 280.9 ps (hsr_slice) and 164.7 ps (hsr_coarse) with SRAM clock pins, 95.2 and 74.3 ps over registers | B1 | open |
| Vt mix | SLVT at most 32% of cells | 3.1% (hsr_slice), 5.2% (hsr_coarse), 1.7% (top) | P4 | met at placement |
| Utilization | 52% per partition at freeze | 52.4% and 51.6% before repair, 55.6% and 56.6% after | P4 | RTL not frozen |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66 | P4 | met |
| Layers | partitions M1 to M6, top M7 | held by scripts/check_floorplan.tcl | P4 | met at placement |
| Static IR drop | 3% per rail (1% top, 2% partitions) | not measured | | open |
| Cells | about 108,000 placed | 102,768 synthesized, 130,541 placed with buffers, taps and ties | P4 | recorded |
| Function | bench, coverage, mutants | 12 of 12 runs pass; coverage passes; mutants 30 of 30 and 19 of 20 | CI | met |
| DRC, LVS, routing, antenna | clean | not routed yet | | open |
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
| `make views` | the partitions' LEF and Liberty from their placed databases |
| `make check-floorplan-<level>` | floorplan and scan targets on the placed level |
| `make model` | the two Murphi models |

Levels are hsr_slice, hsr_coarse and adige_hsr. The top needs `make views`
first. A stage is rebuilt when the content of one of its inputs changes.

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
