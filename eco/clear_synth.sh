#!/usr/bin/env bash
set -euo pipefail

level=${1:?level: hsr_slice, hsr_coarse or adige_hsr}
release=${2:-}
repo=$(git -C "$(dirname "$0")" rev-parse --show-toplevel)
build=$(realpath -m "${BUILD_DIR:-$repo/build}")
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit_nldm=$flow_home/platforms/asap7/lib/NLDM

# With "release" as the second word the copy stays unpatched, which must
# give the 1.0 netlist byte for byte and so proves the settings below.
if [ "$release" = release ]; then
  work=$build/${level}_release
else
  work=$build/${level}_clear
fi

# PATCHED COPY
rm -rf "$work/src"
mkdir -p "$work/src" "$work/synth"
git -C "$repo" ls-files -z | tar -C "$repo" --null -T - -c | tar -x -C "$work/src"
if [ "$release" != release ]; then
  patch -s -p1 -d "$work/src" < "$repo/eco/clear/rtl.patch"
fi

# LIBERTY
# The same files and order as the flow's synthesis: logic at SS over LVT,
# RVT and SLVT, flops at RVT.
comb_libs=()
for vt in LVT RVT SLVT; do
  for name in AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122; do
    lib=$build/kit/lib/asap7sc7p5t_$name.lib
    if [ ! -f "$lib" ]; then
      mkdir -p "$build/kit/lib"
      gunzip -c "$kit_nldm/asap7sc7p5t_$name.lib.gz" > "$lib.part"
      mv "$lib.part" "$lib"
    fi
    comb_libs+=("$lib")
  done
done

# SOURCES
if [ "$level" = adige_hsr ]; then
  design=$work/src/design.json
  blackboxes="hsr_coarse hsr_slice"
else
  design=$work/src/designs/$level.json
  blackboxes=""
fi
files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' \
  "$design" "$work/src")

# SYNTHESIS
cd "$work/synth"
rm -f netlist.v stat.txt
SYNTH_TOP=$level \
SYNTH_FILES="$files" \
SYNTH_BLACKBOXES="$blackboxes" \
SYNTH_COMB_LIBS="${comb_libs[*]}" \
SYNTH_SEQ_LIB="$kit_nldm/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
SYNTH_MACRO_LIBS="$kit_nldm/fakeregfile_128x64.lib" \
SYNTH_DELAY_TARGET=810 \
FLOW_HOME=$flow_home \
TMPDIR=/tmp TERM=xterm \
yosys -q -l synth.log -c "$work/src/flow/synth.tcl"
grep -E '^(kit cells|flops)' stat.txt
