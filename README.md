# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

**Release 1.0.2** (commit 46aa972, run S20) mends three faults of the
function and lays every level of both revisions out again:

- A stencil draw whose depth test is not LESS or LEQUAL (zfail_effects
  without ztest) is an observer and releases the older pixels that it
  covers. As an untested quad it let a later killer remove a pixel whose
  depth decides its stencil operation.
- A clear that brings the coarse unit's epoch from 63 to 0 loads the
  tile-update guard, so a late update of a frame 64 clears back is never
  written.
- Every counter reads as 0 until the first snapshot round after a ring
  reset has loaded. At power-up the first read could return the counters'
  power-up values.

The bench tests stencil_release, epoch_wrap and power_up fail on release
1.0.1's RTL and pass on 1.0.2's (runs/function_mends.rst). The partitions'
tree step now splits only leaf nets for clock slew: in run S19 a split of a
trunk net left 1,800 of the slice's window registers about 80 ps late.

Run S20, a clean `make signoff` of commit 46aa972, has not finished, so
release 1.0.2 is not yet signed off.

**Release 1.0.1** (commit 4a97d71) rebuilds release 1.0 with two changes
that make its results the same on every machine and in every run: fixed
delay chains at the top's stamp inputs and at the slices' outputs into the
dispatcher, placed before global placement in place of the hold buffers
that repair legalized into the crowded strips, and no optimize_mirroring
step, whose result varied between runs of one input. Run S17 made its
record, and run S18, a clean `make signoff` of commit 4a97d71, passed every
level of both revisions against it with every recorded figure equal:
setup +4.5, +3.6, +71.0 and +64.4 ps (hsr_slice, hsr_coarse, adige_hsr,
ECO revision), top wire 65,111 um, flat clk skew 79.7 ps at SS and
52.6 ps at FF (runs/repeatability.rst).

**Release 1.0** (commit 858919c, run S15) passed a clean `make signoff` on
the machine that built it, and run S16 repeated it byte for byte. A clean
`make signoff` of commit 702c776 on a second machine of the same kind
(run X1) failed: the top and its ECO revision left the record by 3.8% of
wire (69,353 against 66,806 um), with every other check passed. The
slice's clock-tree stage had drawn the other of optimize_mirroring's two
results, three cells flipped, and the top's hold repair then moved about
400 buffers between its strips on a few ps of change in the slice's views.
The top built here on X1's views repeats X1 to the last digit, and with the
delay chains the top built on either machine's views lies within 0.09% of
wire and equal in setup (run W4).

Open (signoff/pending): mutants that survive signoff's draws, each with its
argument; the skew budget at FF, whose views' error is not measured path
by path; and 1.0.2 until S20 passes and a second clean run repeats it. Release 1.1 (a ring write clears an event counter) is
specified, reviewed, and written as RTL and bench patches in eco/clear/ that
apply to the current tree, and is not yet built. Its ECO scripts
(eco/clear.tcl, eco/clear_synth.sh, eco/clear_equiv.py) are outside the
build and CI; they ran at commit f6429b6 on run S16's slice
(runs/clear_slice_trial.rst).

signoff/pending lists every open item.

![Routed hsr_slice, run S17, with the supply nets and M4 to M7 left out: five SRAMs along the north edge](runs/images/hsr_slice_routed_small.png)

## Targets and results

The table gives release 1.0's figures, and release 1.0.1's stand above and
in runs/repeatability.rst. Every row comes from run S15 (`make signoff` from a clean clone of commit
858919c, and `signoff run --release` at each level on its databases), from
signoff's reports unless a row names the project's own check; the top
channels and layers rows come from runs R9 and F1, whose floorplan S15
keeps. The function figures come from signoff's bench,
coverage and mutant checks, which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | setup: hsr_slice +7.4 ps, hsr_coarse +2.2 ps, adige_hsr +53.4 ps, ECO revision +15.8 ps; flat across the levels +7.03 ps | S15 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice +8.2 ps, hsr_coarse +8.0 ps, adige_hsr +9.6 ps, ECO revision +9.5 ps; flat +5.58 ps (func) and +13.89 ps (shift) at FF | S15 | met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on every level (shift setup at the top +699.3 ps at SS) | S15 | met |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC; signoff's sdc check holds at 3 corners | S15 | met |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; port skew 30.2 ps (hsr_slice), 32.3 ps (hsr_coarse), 38.5 ps (adige_hsr, worst corner) against 45.45 | S15 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | flat over every clk register clock pin 85.6 ps at SS (549.9 to 635.5 ps) and 62.5 ps at FF; at SS every level's own window within the specification's budget of 80 ps (slices 75.3 ps, hsr_coarse 71.1, top 69.4; hsr_slice with its SRAM clock pins 75.3 by check-targets on extraction); at FF the budget's 46 ps is exceeded (signoff/pending) | S15 | met (FF budget open) |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 6.0% (hsr_coarse), 0.9% (top), check-targets on the final databases | S15 | met |
| Utilization | 52% per partition at freeze | placed 51.7% (hsr_slice) and 52.0% (hsr_coarse); finished 54.9% and 53.9%, against the project's band of 49 to 55% for the finished level | S15 | met |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | hsr_slice 0.98%, hsr_coarse 0.85%, adige_hsr 0.68% at the worse rail | S15 | met |
| Cells | about 108,000 placed | 17,857 + 4 x 24,662 + 11,433 = 128,938 in the final databases, as check-targets counts them | S15 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs; lines 100% on every level, branches 99.2% at the top, 100% in hsr_coarse, 98.6% in hsr_slice by its own bench (100% with its extra runs); mutants by each level's own bench at the release: top 100% of the draw and 95% of the control draw, hsr_coarse 96.7% and 85%, hsr_slice 90% and 75%, against bars of 85% and 70% | S15 | met |
| DRC, LVS, routing, antenna | clean | signoff's routing, LVS and DRC pass on every level of both revisions with 0 router and DRC markers; the kit has no antenna rules | S15 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func and shift at SS and FF pass, setup +7.03 ps, hold +5.58 ps, annotation complete (1,594 drivers without parasitics, none with a load) | S15 | met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | setup +15.8 ps (-73.0 ps before the round), hold +9.5 ps, 47 pins moved, 0 router markers, 0 of 11,438 cells added or moved (7 resized); SIGNOFF PASS in make's run and at the release | S15 | met |
| Release 1.0 | one clean `make signoff` at the release commit | commit 858919c: S15 passed make signoff, and `signoff run --release` passed at hsr_slice, hsr_coarse, adige_hsr and adige_hsr_eco | S15 | met |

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
