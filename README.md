# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

Every level of both revisions is **signed off** in run S6
(runs/clean_signoff.rst): SIGNOFF PASS from `signoff run` on hsr_slice,
hsr_coarse, adige_hsr and the ECO revision adige_hsr_eco, and flat timing
across the levels passes in both modes at SS and FF. **Release 1.0 is not
made**: S6 is `make signoff` from a clean clone of commit 62390ed, taken
on in the same build through later commits (the stages after the routed
round, commits a527207 to cf0240f, then the pending list and run records
up to commit ceb26c9), and not one clean run at a single commit. make
kept every stage whose inputs were unchanged. The RTL is frozen (commit
50d3bc2, see the specification's RTL freeze section).

S6's figures, from signoff's reports (worst over modes and corners):

- hsr_slice: setup +5.5 ps, hold +7.2 ps, clock slew 49.0 ps, port skew
  32.8 ps at SS, IR drop 0.98%.
- hsr_coarse: setup +3.3 ps, hold +8.2 ps, clock slew 50.1 ps, port skew
  39.8 ps, IR drop 0.86%.
- adige_hsr: setup +87.6 ps, hold +9.4 ps, clock slew 40.0 ps, port skew
  31.2 ps, IR drop 0.68%, 0 router and DRC markers.
- adige_hsr_eco: setup +13.9 ps with the stamp input at 55% and the
  dispatch output at 50%, hold +9.4 ps, 0 of 11,084 cells added or moved
  (5 threshold swaps), frozen passes.
- Flat timing: setup +3.36 ps at SS, hold +4.80 ps at FF, clk skew over
  every register and SRAM clock pin 91.6 ps at SS and 54.0 ps at FF.

`signoff run --release` (the release bars, nothing open) passes on S6's
databases at every level: hsr_slice, hsr_coarse, adige_hsr and
adige_hsr_eco. hsr_coarse passed only after its own bench took the
directed runs tile_sweep and long_count, since at a release only the own
bench counts (20 of 30 drawn mutants caught before, 29 after; doc/checks.rst).

What stays open (signoff/pending):
- hsr_slice's finished utilization was 55.1% in S6, over the project's
  band of 49 to 55% (placed: 51.7%, against the requirement's 52% at
  freeze), so check-targets-hsr_slice failed and S6's `make signoff`
  ended failed on it. Since S6, the slice's hold repair may use the HB
  delay cells (runs/clean_signoff.rst, run U1): the slice alone then
  finished at 54.9% and signed off (setup +5.9 ps, hold +8.1 ps). The top,
  the ECO revision and flat timing have not been rebuilt on that slice,
  so S6's figures are those of the flow before this change.
- The release run: one clean `make signoff` of both revisions at one
  commit, which takes about seven hours here. Run S8, clean at commit
  1c2ec04 (the slice's change), was started at the end of this work and
  had not finished.
- Mutants that survive signoff's draws, each with its argument; every bar
  is met.

What changed for S6, each traced on a named run (runs/clean_signoff.rst):
- A fix step reads the routed round's database with its wires extracted
  anew and repairs what misses there: on S6's hsr_coarse the round had
  read setup +3.1 ps and hold +8.0 ps on estimates, sign-off -14.6 ps and
  -5.8 ps; the fix step's 174 hold buffers gave +3.4 ps and +8.0 ps.
  A last swap step makes threshold swaps on the extracted wires where
  setup still misses.
- hsr_coarse's tile_upd_in[17] pin starts 55 nm above the end of a VSS
  strap on M5, and each route after a hold buffer reached it by the M4
  track under that end. A pin-access step lays such a net again with M4
  kept off the via's place there, with the nets beside it: 0 markers.
- The top's round keeps the tree step's hold uncertainty on the
  dispatcher's D1 registers (commit 62390ed; S5's flat hold miss, -1.22
  ps at FF, was into those registers, and S6's flat hold is +4.80 ps),
  and allows hold buffers up to 15% of the instances (flow/top_eco.tcl;
  585 in S6). The top's port skew was 53.6 ps in S5 taken on at commit
  36878ca and is 31.2 ps in S6.

signoff/pending lists every open item.

![Routed hsr_slice, run F1: five SRAMs along the north edge, the through lane along the south half](runs/images/hsr_slice_routed_small.png)

## Targets and results

Layout figures come from run S6 (`make signoff` from a clean clone of
commit 62390ed, taken on to commit ceb26c9), from signoff's reports unless
a row names the project's own check (the top channels and layers rows
come from runs R9 and F1). The function figures come from signoff's bench, coverage
and mutant checks, which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | setup: hsr_slice +5.5 ps, hsr_coarse +3.3 ps, adige_hsr +87.6 ps, adige_hsr_eco +13.9 ps; flat across the levels +3.36 ps | S6 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice +7.2 ps, hsr_coarse +8.2 ps, adige_hsr +9.4 ps, adige_hsr_eco +9.4 ps at FF; flat +4.80 ps (func) and +12.93 ps (shift) at FF | S6 | met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on every level (shift setup at the top +704.6 ps at SS) | S6 | met |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC; signoff's sdc check holds at 3 corners | S6 | met |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; port skew at SS 32.8 ps (hsr_slice), 39.8 ps (hsr_coarse), 31.2 ps (adige_hsr) against 45.45 | S6 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | budget in the specification's clocking section; flat over every clk register clock pin 91.6 ps at SS and 54.0 ps at FF, the 48 SRAM clock pins inside that window; clock slew 49.0 ps (hsr_slice), 50.1 ps (hsr_coarse), 40.0 ps (top) against 60 | S6 | met |
| Vt mix | SLVT at most 32% of cells | 3.8% (hsr_slice), 5.9% (hsr_coarse), 0.8% (top), check-targets on the final databases | S6 | met |
| Utilization | 52% per partition at freeze | placed 51.7% (hsr_slice) and 52.0% (hsr_coarse); finished 55.1% and 54.1% (S6), against the project's band of 49 to 55% for the finished level; the slice with HB delay cells for hold 54.9% (U1, slice alone) | S6, U1 | met at freeze; the slice's finished figure is inside the band only in U1 (pending) |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | hsr_slice 0.98%, hsr_coarse 0.86%, adige_hsr 0.68% at the worse rail | S6 | met |
| Cells | about 108,000 placed | 17,998 + 4 x 25,585 + 11,079 = 131,417 in the final databases, as check-targets counts them | S6 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2%; mutants at the top 100% of the draw and 95% of the control draw by the design's own bench; every level meets signoff's bars | S6 | met |
| DRC, LVS, routing, antenna | clean | signoff's routing, LVS and DRC pass on every level of both revisions, 0 router markers; the kit has no antenna rules | S6 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func and shift at SS and FF pass, annotation complete (1,595 drivers without parasitics, all unconnected or without a load) | S6 | met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | SIGNOFF PASS: setup +13.9 ps with the stamp input at 500 ps and the dispatch output at 455 ps, 47 pins moved, 0 of 11,084 cells added or moved (5 resized), equivalence and frozen pass | S6 | met |
| Release 1.0 | one clean `make signoff` at the release commit | not made: S6 is taken on; `signoff run --release` passes on S6's databases at every level; the clean run S8 not finished | S6, S8 | open |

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
