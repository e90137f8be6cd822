#!/usr/bin/env bash
set -uo pipefail

# usage: scripts/formal.sh OUT_DIR
out="${1:-build/formal}"
tasks="node rule_a rule_b rule_c policy"
fail() {
    echo "FORMAL FAIL: $1"
    exit 1
}

command -v sby > /dev/null || fail "sby not found"
mkdir -p "$out"
out=$(cd "$out" && pwd)

# proof on the frozen RTL, two tasks at a time
(cd formal && sby -f -j 2 --prefix "$out/real" write_data_hold.sby $tasks) > "$out/real.log" 2>&1
real_status=$?
status=0
for task in $tasks; do
    result=$(cat "$out/real_$task/status" 2>/dev/null | cut -d' ' -f1)
    grep -h "summary: Elapsed clock time\|DONE" "$out/real.log" | grep "real_$task\]"
    if [ "$result" != "PASS" ]; then
        echo "FORMAL FAIL: $task ended ${result:-without a status}"
        status=1
    fi
done
[ "$real_status" -eq 0 ] || status=1

# the node holding register also loads at the edge where a bank writes, so the proof must fail
mutant="$out/mutant_tree"
rm -rf "$mutant"
mkdir -p "$mutant"
cp -r rtl formal "$mutant/"
sed -i 's/^  assign node_load = complete & (frame_table <= TABLE_LAST_LEVEL);$/  assign node_load = (complete \& (frame_table <= TABLE_LAST_LEVEL)) | node_written;/' \
    "$mutant/rtl/lairg_write_assembler.sv"
cmp -s rtl/lairg_write_assembler.sv "$mutant/rtl/lairg_write_assembler.sv" && fail "mutant edit did not apply"

(cd "$mutant/formal" && sby -f -d "$out/mutant_node" write_data_hold.sby node) > "$out/mutant.log" 2>&1
mutant_status=$?
grep -h "summary: counterexample trace\|summary:   failed assertion\|DONE" "$out/mutant.log"
result=$(cat "$out/mutant_node/status" 2>/dev/null | cut -d' ' -f1)
if [ "$mutant_status" -ne 2 ] || [ "$result" != "FAIL" ] || [ ! -s "$out/mutant_node/engine_0/trace.vcd" ]; then
    echo "FORMAL FAIL: mutant ended ${result:-without a status}, not with a counterexample"
    status=1
fi

[ "$status" -eq 0 ] && echo "FORMAL PASS: write data steady at every macro write, mutant refuted"
exit $status
