#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog/stdcell
time_limit=${SIM_TIME_LIMIT:-1800}
cut=0
work="" top="" coarse="" slice=""

fail() {
  echo "FAIL four_state: $*"
  echo "four_state: 0 passed, 1 failed"
  exit 1
}

while [ $# -gt 0 ]; do
  case $1 in
    --work)   work=$2; shift 2 ;;
    --top)    top=$2; shift 2 ;;
    --coarse) coarse=$2; shift 2 ;;
    --slice)  slice=$2; shift 2 ;;
    --cut)    cut=1; shift ;;
    *)        fail "unknown argument $1, want --work DIR --top V --coarse V --slice V [--cut]" ;;
  esac
done

# INPUTS
[ -n "$work" ] || fail "no --work folder"
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$top" "$coarse" "$slice" "$repo/tb/four_state_tb.v" "$repo/tb/sim_models/fakeregfile_128x64.sv"; do
  [ -n "$file" ] && [ -s "$file" ] || fail "missing input '$file'"
done
cell_models=("$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for file in "${cell_models[@]}"; do
  [ -s "$file" ] || fail "missing cell model $file"
done
rm -rf "$work"
mkdir -p "$work"

# NETLISTS
# The kit has behavioural models for RVT only. LVT and SLVT cells have the
# same function, so the copies that are simulated name their RVT twins.
for level in top coarse slice; do
  sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' "${!level}" > "$work/$level.v"
done

# A bad input for the check itself: the core reset of u_slice2 is left open.
if [ $cut -eq 1 ]; then
  awk '
    /^ *hsr_slice u_slice2 \(/ { inside = 1 }
    inside && /\.core_rst\(/ { sub(/\.core_rst\([^)]*\)/, ".core_rst()"); cuts++; inside = 0 }
    { print }
    END { if (cuts != 1) exit 1 }' "$work/top.v" > "$work/top_cut.v" || fail "no core_rst pin on u_slice2 to cut"
  mv "$work/top_cut.v" "$work/top.v"
  echo "four_state: core_rst of u_slice2 cut"
fi

# COMPILE
# Timing checks are left out, so that the delayed nets of the flop models
# follow their pins in zero-delay simulation.
if ! iverilog -g2012 -o "$work/sim.vvp" -s four_state_tb \
     "$repo/tb/four_state_tb.v" "$work/top.v" "$work/coarse.v" "$work/slice.v" \
     "${cell_models[@]}" "$repo/tb/sim_models/fakeregfile_128x64.sv" > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  fail "iverilog did not compile the netlists"
fi
if grep -qi "error" "$work/compile.log"; then
  grep -i "error" "$work/compile.log" | head -10
  fail "iverilog reported errors"
fi

# SIMULATE
status=0
timeout "$time_limit" vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(FAIL|four_state:)" "$work/sim.log" || true
[ $status -eq 124 ] && fail "simulation timed out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exited with status $status"

# VERDICT
# The bench must have reached its end and sampled the outputs.
grep -q "^four_state: unknown_samples " "$work/sim.log" || fail "the bench did not finish"
# An output must be unknown before reset, or the run was not four-state.
start=$(awk '/^four_state: unknown_at_start /{ print $3 }' "$work/sim.log")
[ "$start" = 1 ] || fail "no unknown output before reset, so the simulation is not four-state"
samples=$(awk '/^four_state: samples /{ print $3 }' "$work/sim.log")
unknown=$(awk '/^four_state: unknown_samples /{ print $3 }' "$work/sim.log")
[ "${samples:-0}" -gt 0 ] || fail "no samples taken after reset"
[ "$unknown" -eq 0 ] || fail "$unknown samples with x or z on a control output after reset"
echo "PASS four_state: $samples samples after reset, none unknown"
echo "four_state: 1 passed, 0 failed"
