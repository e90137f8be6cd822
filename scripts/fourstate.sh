#!/usr/bin/env bash
set -euo pipefail

# usage: scripts/fourstate.sh OUT_DIR [RTL file that replaces its namesake ...]
out="$1"
shift
mkdir -p "$out"

platform="build/platform/asap7"
cells="$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
test -f "$cells" || { echo "FOURSTATE FAIL: $cells missing, run flow/setup_release.sh first"; exit 1; }

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# replacements by file name, for the failure demonstration
for replacement in "$@"; do
    name=$(basename "$replacement")
    files=$(echo "$files" | tr ' ' '\n' | sed "s|^rtl/$name\$|$replacement|" | tr '\n' ' ')
done

iverilog -g2012 -o "$out/fourstate.vvp" -s lairg_spd_fourstate_tb \
    $files models/*.sv "$cells" tests/fourstate/lairg_spd_fourstate_tb.sv > "$out/compile.log" 2>&1 \
    || { cat "$out/compile.log"; echo "FOURSTATE FAIL: compile"; exit 1; }

timeout 600 vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || true
tail -n 3 "$out/sim.log"
grep -q "^FOURSTATE PASS" "$out/sim.log"
