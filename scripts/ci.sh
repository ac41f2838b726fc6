#!/usr/bin/env bash
# Continuous integration: the bench, coverage and mutants by signoff, synthesis
# of every level, global placement of hsr_slice with the flow and floorplan
# checks, and signoff's early run on every level.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export TERM=${TERM:-xterm}
JOBS=${CI_JOBS:-8}
LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

# Runs one named step, keeps its log and counts the verdict.
step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
    tail -25 "$LOG_DIR/$name.log"
  fi
}

# FUNCTION
# The bench first, in the background, since mutants take longest.
( step_log="$LOG_DIR/signoff_function.log"
  signoff run signoff/adige_hsr.toml --only lock,design,bench,coverage,mutants \
    --out build/ci/signoff_function -j "$JOBS" > "$step_log" 2>&1
  echo $? > "$LOG_DIR/signoff_function.rc" ) &
function_job=$!

# SYNTHESIS
step synth_hsr_slice make synth-hsr_slice
step synth_hsr_coarse make synth-hsr_coarse
step synth_adige_hsr make synth-adige_hsr

# PLACEMENT AND FLOW CHECKS
step flow_hsr_slice make ci-flow-check PNR_THREADS=4

# EARLY SIGN-OFF
step early_hsr_slice signoff run signoff/hsr_slice.toml --early build/hsr_slice/3_5_gpl.odb \
  --out build/ci/early_hsr_slice
step early_hsr_coarse signoff run signoff/hsr_coarse.toml --early build/hsr_coarse/synth/netlist.v \
  --out build/ci/early_hsr_coarse
step early_adige_hsr signoff run signoff/adige_hsr.toml --early build/adige_hsr/synth/netlist.v \
  --out build/ci/early_adige_hsr

wait "$function_job"
if [ "$(cat "$LOG_DIR/signoff_function.rc" 2>/dev/null)" = "0" ] \
   && grep -q "^SIGNOFF PARTIAL" "$LOG_DIR/signoff_function.log"; then
  passed=$((passed + 1))
  echo "PASS signoff_function"
else
  failed=$((failed + 1))
  failures+=("signoff_function")
  echo "FAIL signoff_function"
fi
grep -E "^(PASS|FAIL|OPEN) |^SIGNOFF|figures:" "$LOG_DIR/signoff_function.log" || true

for name in early_hsr_slice early_hsr_coarse early_adige_hsr; do
  grep -E "^SIGNOFF" "$LOG_DIR/$name.log" || true
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
