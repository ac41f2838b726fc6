# Adige-HSR

Adige-HSR is the hidden-surface-removal window of one shader cluster of a
mobile GPU. It takes one 4x4-pixel stamp a cycle from the rasterizer, culls
quads against a coarse depth kept for each 16x16 tile, holds every quad for
128 advances in one of four window slices so that a nearer opaque quad can
remove older hidden pixels, and sends the surviving quads east on four
credited lanes. It is SystemVerilog RTL taken to layout in ASAP7 at 1.1 GHz
(909 ps at SS) with our own Yosys and OpenROAD flow. The top, adige_hsr,
holds one hardened hsr_coarse and four hardened copies of hsr_slice.

**Release 1.0.2** (commit 1df5256, runs S21 and S22) mends three faults of
the function and lays every level of both revisions out again:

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
1.0.1's RTL and pass on 1.0.2's (runs/function_mends.rst). Four changes
of the layout flow came with it:

- The partitions' and the top's tree steps split only leaf nets for clock
  slew. In run S19 a split of a trunk net left 1,800 of the slice's window
  registers about 80 ps late.
- The slice's placement may use the HB delay cells for hold, as its later
  repairs already did. In run S20 the slice finished at 55.1% of its core,
  over the project's band of 49 to 55%; it now finishes at 54.9%.
- The top's tree step puts a BUFx12 beside the stamp port's clock gate,
  whose x1 cell drove 84 um of wire to its branch. In S20 the estimate read
  that wire 53 ps slow, the stamp registers came out 75 to 80 ps early on
  the extracted wires, and the top's own clock window was 87.2 ps against
  the specification's 80. It is now 41.5 ps (runs/release_102.rst).
- The ECO revision's hold repair first buffers an endpoint under its
  margin at the endpoint's own D pin. The revision's setup swaps take the
  stamp_valid delay chain's HB cells, and the resizer's own hold buffer
  went in ahead of the branch to stamp_taken_reg, where it costs setup.

Run S21 is `make signoff` from a clean clone of commit 57663da, which
carries the slice and top changes. Its partitions and base top passed
every check but the top's record, which still held S20's figures, and
every project script of the base passed. Its ECO revision missed hold at
stamp_out_valid_reg, which the fourth change mends, and was built again in
S21's build at commit c92f469. Each level was then recorded with
`signoff run --record` on S21's databases (commit 1df5256). Run S22 is
`make signoff` from a clean clone of commit 1df5256, which carries that
record. It passed every level of both revisions, each SIGNOFF PASS with
its record compared, and every project script, and `make signoff` ended
with status 0. Every final database is byte-equal to S21's. `signoff run
--release` on S22's databases passed at hsr_slice, hsr_coarse, adige_hsr
and adige_hsr_eco. The figures of S21 and S22:

- hsr_slice: setup +4.7 ps, hold +8.1 ps, wire 211,856 um, finished at
  54.9% of its core.
- hsr_coarse: setup +4.1 ps, hold +7.3 ps, wire 141,081 um, the same as in
  S20, whose inputs it shares.
- adige_hsr: setup +62.5 ps, hold +9.8 ps, port skew 25.7 ps against
  45.45, wire 64,592 um; the top's own clk window 41.5 ps at SS.
- adige_hsr_eco: setup +46.3 ps, hold +10.2 ps, port skew 25.7 ps,
  wire 66,185 um, 2 of 9,923 cells added (hold buffers) and none moved.
- Flat timing passes in both modes at SS and FF: clk skew 84.4 ps at SS
  (582.6 to 667.0 ps) and 59.9 ps at FF, setup +4.75 ps, hold +5.35 ps.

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
by path. Release 1.1 (a ring write clears an event counter) is
specified, reviewed, and written as RTL and bench patches in eco/clear/ that
apply to the current tree, and is not yet built. Its ECO scripts
(eco/clear.tcl, eco/clear_synth.sh, eco/clear_equiv.py) are outside the
build and CI; they ran at commit f6429b6 on run S16's slice
(runs/clear_slice_trial.rst).

signoff/pending lists every open item.

![Routed hsr_slice, run S21, with the supply nets and M4 to M7 left out: five SRAMs along the north edge](runs/images/hsr_slice_routed_small.png)

## Targets and results

The table gives release 1.0.2's figures. Every row comes from run S21
(`make signoff` from a clean clone of commit 57663da, with the ECO
revision built again in its own build at commit c92f469), whose every
figure run S22 repeats, from signoff's
reports unless a row names the project's own check; the top channels and
layers rows come from runs R9 and F1, whose floorplan S21 keeps. The
function figures come from signoff's bench, coverage and mutant checks,
which `make ci` repeats.

| Target | Requirement | Measured | Run | Status |
|---|---|---|---|---|
| Core clock | 909 ps at SS | setup: hsr_slice +4.7 ps, hsr_coarse +4.1 ps, adige_hsr +62.5 ps, ECO revision +46.3 ps; flat across the levels +4.75 ps | S21 | met |
| Hold | 0 ps at SS and FF, both modes | hsr_slice +8.1 ps, hsr_coarse +7.3 ps, adige_hsr +9.8 ps, ECO revision +10.2 ps; flat +5.35 ps (func) and +7.11 ps (shift) at FF | S21 | met |
| Ring clock, shift mode | 10 ns | signoff's slack check passes both modes at every corner on every level (shift setup at the top +697.4 ps at SS) | S21 | met |
| Uncertainty | 27 ps setup, 8 ps hold | in every SDC; signoff's sdc check holds at 3 corners | S21 | met |
| Port budgets (base) | stamp 40%, dispatch 40%, credits and tile update 45%, ring 40% | in every SDC, partition budgets derived in doc/constraints.rst; port skew 26.3 ps (hsr_slice), 28.9 ps (hsr_coarse), 25.7 ps (adige_hsr, worst corner) against 45.45 | S21 | met |
| Throughput | one stamp a cycle | bench_stamp_rate_pct = 100 | bench, workload | met |
| Latency | equal for every quad, at most 144 | 139 cycles for every quad | bench, workload | met |
| Skew | 100 ps across the hierarchy | flat over every clk register clock pin 84.4 ps at SS (582.6 to 667.0 ps) and 59.9 ps at FF; the specification's budget at SS is met: own windows 75.2 to 75.3 ps (slices), 52.3 ps (hsr_coarse) and 41.5 ps (top) against 80, level means within 9.1 ps of each other against 2 x 5 | S21 | met (budget at FF open, signoff/pending) |
| Vt mix | SLVT at most 32% of cells | 4.3% (hsr_slice), 5.5% (hsr_coarse), 1.3% (top), check-targets on the final databases | S21 | met |
| Utilization | 52% per partition at freeze | placed 52.0% (hsr_slice) and 51.9% (hsr_coarse); finished 54.9% and 53.8%, within the project's band of 49 to 55% for the finished level | S21 | met |
| Top channels | at most 12 um | west 6.05, middle 7.56, north 8.10, east 11.66, 0.432 gaps between partitions | R9 | met |
| Layers | partitions M1 to M6, top M7 | held by the flow and scripts/check_floorplan.tcl | F1 | met |
| Static IR drop | 3% per rail (1% top, 2% partitions) | hsr_slice 0.98%, hsr_coarse 0.72%, adige_hsr 0.68% at the worse rail | S21 | met |
| Cells | about 108,000 placed | 17,751 + 4 x 24,596 + 9,918 = 126,053 in the final databases, as check-targets counts them | S21 | recorded |
| Function | bench, coverage, mutants | 16 of 16 runs, and the extra runs of each level; lines 100% on every level, branches 100% at the top, 100% in hsr_coarse and in hsr_slice; mutants with the extra runs: top 100% of the draw and 95% of the control draw, hsr_coarse 96.7% and 90%, hsr_slice 96.7% and 80%, against bars of 85% and 70% | S21 | met |
| DRC, LVS, routing, antenna | clean | signoff's routing, LVS and DRC pass on every level of both revisions with 0 router and DRC markers; the kit has no antenna rules | S21 | met |
| Flat timing | across the hierarchy | every level's final netlist and SPEF: func and shift at SS and FF pass, setup +4.75 ps, hold +5.35 ps, annotation complete | S21 | met |
| ECO revision | stamp 55%, dispatch 50%, tile-update pins on the north edge, at most 3% of cells | setup +46.3 ps, hold +10.2 ps, 0 router markers, 2 of 9,923 cells added (hold buffers) and none moved, 4 resized | S21 | met |
| Release 1.0.2 | one clean `make signoff` at the release commit | S22 is a clean `make signoff` of commit 1df5256, which carries S21's record: every level of both revisions gives SIGNOFF PASS with every recorded figure equal, every project script passes, and `signoff run --release` passes at each level | S22 | met |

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
