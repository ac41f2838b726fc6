# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

**Release 1.0 is not made.** Run S10 (runs/clean_signoff.rst) is `make
signoff` from a clean clone of commit e19ac46, with build/ linked to an
empty folder and HOME empty; it rebuilt every level of both revisions and
ran every own check in 1 h 32 min on an idle machine. On its databases:

- hsr_slice: **SIGNOFF PASS**, setup +6.2 ps, hold +7.7 ps.
- hsr_coarse: **SIGNOFF PASS**, setup +4.9 ps, hold +6.3 ps.
- adige_hsr: make's run failed only on record, against run S8's figures
  (cell area 1,559 against 1,524.1 um2 within 30.5; wire 69,901 against
  67,047 um within 1,340); setup +40.9 ps, hold +9.2 ps, every other check
  passed. A run with `--record` on S10's databases: **SIGNOFF PASS**.
- adige_hsr_eco: make's run failed only on record, against run S6's
  figures; setup +14.8 ps, hold +9.2 ps, 0 router markers (the ECO pins
  now keep off the north channel's VSS straps), 0 of 11,558 cells added or
  moved. A run with `--record` on S10's databases: **SIGNOFF PASS**.
- Flat timing passes in both modes at SS and FF: clk skew **94.9 ps at
  SS** (557.4 to 652.3 ps) and 69.3 ps at FF, setup +5.78 ps, hold +4.72
  ps, annotation complete (1,596 drivers without parasitics, none with a
  load). The target checks, four-state and scan shift simulations, the
  cell count and every planted fault behave as they must.

runs/signoff.csv now holds S10's figures. No clean `make signoff` at a
commit that carries this record has been run, so release 1.0 is not made.
Open (signoff/pending): the release run; hsr_slice's own clock window of
86.8 ps against the specification's budget of 80 ps (the flat skew keeps
5.1 ps of margin where the budget keeps 10; cause traced, fix proposed);
mutants that survive signoff's draws, each with its argument.

What changed for S8 against S6: hsr_slice's hold repair may use the HB
delay cells (commit 1c2ec04), so its finished utilization went from 55.1%
(S6, over the project's band of 49 to 55%) to 54.8%, and hsr_coarse's own
bench took the directed runs tile_sweep and long_count (commit 78673b8),
since at a release only the own bench counts. The other stages' scripts
are those that S6 ran. The routes differ between the two runs, as they do
between any two runs here: the top's setup read +48.4 ps where S6's read
+87.6 ps, and its own clock window 96.9 ps where S6's was 63.7 ps.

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
  ps at FF, was into those registers), and allows hold buffers up to 15%
  of the instances (flow/top_eco.tcl).

signoff/pending lists every open item.

![Routed hsr_slice, run F1: five SRAMs along the north edge, the through lane along the south half](runs/images/hsr_slice_routed_small.png)

## Targets and results

Skew, flat timing, ECO and release rows come from run S10 (commit e19ac46); the
other layout figures come from run S8 (`make signoff` from a clean clone of
commit 1c2ec04, called again at commit 13db38d), from
signoff's reports unless a row names the project's own check (the top
channels and layers rows come from runs R9 and F1, whose floorplan S8
keeps). The function figures come from signoff's bench, coverage and
mutant checks, which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | setup: hsr_slice +4.5 ps, hsr_coarse +8.2 ps, adige_hsr +48.4 ps; flat across the levels +4.45 ps | S8 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice +8.2 ps, hsr_coarse +7.4 ps, adige_hsr +2.7 ps at FF; flat +1.09 ps (func) and +9.16 ps (shift) at FF | S8 | met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on every level (shift setup at the top +704.1 ps at SS) | S8 | met |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC; signoff's sdc check holds at 3 corners | S8 | met |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; port skew 34.0 ps (hsr_slice), 36.7 ps (hsr_coarse), 39.7 ps (adige_hsr, worst corner) against 45.45 | S8 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | flat over every clk register clock pin 94.9 ps at SS (557.4 to 652.3 ps) and 69.3 ps at FF; hsr_slice's own window 86.8 ps against the specification's budget of 80 ps (signoff/pending) | S10 | met (budget margin 5.1 ps, not 10) |
| Vt mix | SLVT at most 32% of cells | 4.0% (hsr_slice), 6.0% (hsr_coarse), 0.9% (top), check-targets on the final databases | S8 | met |
| Utilization | 52% per partition at freeze | placed 51.7% (hsr_slice) and 52.0% (hsr_coarse); finished 54.8% and 54.1%, against the project's band of 49 to 55% for the finished level | S8 | met |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | hsr_slice 0.98%, hsr_coarse 0.86%, adige_hsr 0.68% at the worse rail | S8 | met |
| Cells | about 108,000 placed | 18,016 + 4 x 24,636 + 11,034 = 127,594 in the final databases, as check-targets counts them | S8 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100%, branches 99.2% at the top (100% in each partition); mutants at the top 100% of the draw and 95% of the control draw by the design's own bench; every level meets signoff's bars, release bars included | S8 | met |
| DRC, LVS, routing, antenna | clean | signoff's routing, LVS and DRC pass on hsr_slice, hsr_coarse and adige_hsr in S8 (the ECO revision in S6) with 0 router and DRC markers in signoff's checks (the flow's own router reports list 2 markers on hsr_coarse and 4 on the top that those checks do not find; runs/clean_signoff.rst); the kit has no antenna rules | S8 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func and shift at SS and FF pass, setup +5.78 ps, hold +4.72 ps, annotation complete (1,596 drivers without parasitics, none with a load) | S10 | met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | S10: setup +14.8 ps, hold +9.2 ps, 47 pins moved, 0 router markers, 0 of 11,558 cells added or moved; SIGNOFF PASS in a record run on S10's databases (make's run failed only on record against S6) | S10 | met |
| Release 1.0 | one clean `make signoff` at the release commit | not made: S10 passed every check at every level except record, which it then wrote; no clean run at a commit with that record yet | S10 | open |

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
