# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

**Release 1.0.2** (commit 23c7532, run S20) mends three faults of the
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
trunk net left 1,800 of the slice's window registers about 80 ps late, and
the top's tree step now does the same.

Run S20 is `make signoff` from a clean clone of commit 46aa972. Its
partitions signed off but for the record, which still held 1.0.1's
figures, and its top failed port skew (48.6 ps against 45.45) after the
same trunk split in the top's tree step. With that fixed (commit 0812ce4),
the top and the ECO revision were built again in S20's own build, and every
level of both revisions was recorded with `signoff run --record` on S20's
databases, each SIGNOFF PASS in its recording run:

- hsr_slice: setup +4.1 ps, hold +8.1 ps, wire 211,761 um.
- hsr_coarse: setup +4.1 ps, hold +7.3 ps, wire 141,081 um.
- adige_hsr: setup +18.7 ps, hold +9.2 ps, port skew 45.40 ps against
  45.45, wire 64,653 um.
- adige_hsr_eco: setup +27.2 ps, hold +9.4 ps, port skew 45.30 ps,
  wire 66,229 um, 0 of 10,305 cells added or moved.
- Flat timing passes in both modes at SS and FF: clk skew 87.2 ps at SS
  (590.4 to 677.6 ps) and 69.6 ps at FF, setup +4.10 ps, hold +7.82 ps.

**Release 1.0.2 is not signed off as a whole.** The project's target check
fails on hsr_slice's finished utilization, 55.1% against the band of 49 to
55% (placed at 52.0%), so `make signoff` does not pass; the top's own clock
window of 87.2 ps is over the specification's budget of 80 ps, though the
100 ps target is met; and no second clean run has yet repeated S20's
record, nor has `signoff run --release` run at 1.0.2. All three stand in
signoff/pending.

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
52.6 ps at FF (runs/repeatability.rst). `signoff run --release` on
S18's databases passed at hsr_slice, hsr_coarse, adige_hsr and
adige_hsr_eco.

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
by path, and at the top's own window; the slice's finished utilization;
repeatability of 1.0.2's record. Release 1.1 (a ring write clears an event counter) is
specified, reviewed, and written as RTL and bench patches in eco/clear/ that
apply to the current tree, and is not yet built. Its ECO scripts
(eco/clear.tcl, eco/clear_synth.sh, eco/clear_equiv.py) are outside the
build and CI; they ran at commit f6429b6 on run S16's slice
(runs/clear_slice_trial.rst).

signoff/pending lists every open item.

![Routed hsr_slice, run S20, with the supply nets and M4 to M7 left out: five SRAMs along the north edge](runs/images/hsr_slice_routed_small.png)

## Targets and results

The table gives release 1.0.2's figures. Every row comes from run S20
(`make signoff` from a clean clone of commit 46aa972, with the top built
again in the same build at commit 0812ce4, and the four levels recorded
with `signoff run --record` on its databases), from signoff's reports
unless a row names the project's own check; the top channels and layers
rows come from runs R9 and F1, whose floorplan S20 keeps. The function
figures come from signoff's bench, coverage and mutant checks, which
`make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | setup: hsr_slice +4.1 ps, hsr_coarse +4.1 ps, adige_hsr +18.7 ps, ECO revision +27.2 ps; flat across the levels +4.10 ps | S20 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice +8.1 ps, hsr_coarse +7.3 ps, adige_hsr +9.2 ps, ECO revision +9.4 ps; flat +7.82 ps (func) and +11.78 ps (shift) at FF | S20 | met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on every level (shift setup at the top +696.2 ps at SS) | S20 | met |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC; signoff's sdc check holds at 3 corners | S20 | met |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; port skew 28.6 ps (hsr_slice), 28.9 ps (hsr_coarse), 45.40 ps (adige_hsr, worst corner) against 45.45 | S20 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | flat over every clk register clock pin 87.2 ps at SS (590.4 to 677.6 ps) and 69.6 ps at FF; the specification's budget at SS is met by the slices (73.6 ps) and hsr_coarse (53.3 ps) and missed by the top's own window (87.2 ps against 80, signoff/pending) | S20 | met (budget open at the top) |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 5.5% (hsr_coarse), 1.3% (top), check-targets on the final databases | S20 | met |
| Utilization | 52% per partition at freeze | placed 52.0% (hsr_slice) and 51.9% (hsr_coarse); finished 55.1% and 53.8%, against the project's band of 49 to 55% for the finished level (hsr_slice 0.1 point over, signoff/pending) | S20 | met at freeze (finished band open) |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | hsr_slice 0.98%, hsr_coarse 0.72%, adige_hsr 0.68% at the worse rail | S20 | met |
| Cells | about 108,000 placed | 17,751 + 4 x 24,818 + 10,300 = 127,323 in the final databases, as check-targets counts them | S20 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs, and the extra runs of each level; lines 100% on every level, branches 100% at the top, 100% in hsr_coarse and in hsr_slice; mutants with the extra runs: top 100% of the draw and 95% of the control draw, hsr_coarse 96.7% and 90%, hsr_slice 96.7% and 80%, against bars of 85% and 70% | S20 | met |
| DRC, LVS, routing, antenna | clean | signoff's routing, LVS and DRC pass on every level of both revisions with 0 router and DRC markers; the kit has no antenna rules | S20 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func and shift at SS and FF pass, setup +4.10 ps, hold +7.82 ps, annotation complete | S20 | met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | setup +27.2 ps, hold +9.4 ps, 0 router markers, 0 of 10,305 cells added or moved; SIGNOFF PASS in its recording run | S20 | met |
| Release 1.0.2 | one clean `make signoff` at the release commit | S20 is a clean `make signoff` of commit 46aa972 whose top was built again in its own build after the top's tree step was fixed; every level of both revisions gives SIGNOFF PASS, and make's project checks fail only the slice's finished utilization; no second clean run and no `signoff run --release` at 1.0.2 yet | S20 | open |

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
