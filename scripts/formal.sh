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

# each holding register also loads at the edge where its token writes, so every task must fail on its mutant:
# mutant name, tasks that must fail, the line that changes in lairg_write_assembler.sv and its replacement
mutants=(
    "node@node@  assign node_load = complete \& (frame_table <= TABLE_LAST_LEVEL);@  assign node_load = (complete \& (frame_table <= TABLE_LAST_LEVEL)) \| node_written;"
    "rule@rule_a rule_b rule_c@  assign rule_load = complete \& (frame_table == TABLE_RULE);@  assign rule_load = (complete \& (frame_table == TABLE_RULE)) \| rule_written;"
    "policy@policy@  assign policy_load = complete \& (frame_table == TABLE_POLICY);@  assign policy_load = (complete \& (frame_table == TABLE_POLICY)) \| policy_written;"
)
# the five mutant tasks run side by side, one solver each
pids=()
for entry in "${mutants[@]}"; do
    IFS='@' read -r name mutant_tasks before after <<< "$entry"
    tree="$out/mutant_${name}_tree"
    rm -rf "$tree"
    mkdir -p "$tree"
    cp -r rtl formal "$tree/"
    sed -i "s/^${before}\$/${after}/" "$tree/rtl/lairg_write_assembler.sv"
    cmp -s rtl/lairg_write_assembler.sv "$tree/rtl/lairg_write_assembler.sv" && fail "mutant $name: edit did not apply"
    # a counterexample can lie deep, and one took 392 s of PDR on a loaded machine, so a mutant task gets 1200 s
    sed -i 's/^timeout 480$/timeout 1200/' "$tree/formal/write_data_hold.sby"
    grep -q '^timeout 1200$' "$tree/formal/write_data_hold.sby" || fail "mutant $name: time limit edit did not apply"
    (cd "$tree/formal" && sby -f -j 3 --prefix "$out/mutant_$name" write_data_hold.sby $mutant_tasks) \
        > "$out/mutant_$name.log" 2>&1 &
    pids+=($!)
done
wait "${pids[@]}"
for entry in "${mutants[@]}"; do
    IFS='@' read -r name mutant_tasks before after <<< "$entry"
    for task in $mutant_tasks; do
        grep -h "summary:   failed assertion\|DONE" "$out/mutant_$name.log" | grep "mutant_${name}_$task\]"
        result=$(cat "$out/mutant_${name}_$task/status" 2>/dev/null | cut -d' ' -f1)
        if [ "$result" != "FAIL" ] || [ ! -s "$out/mutant_${name}_$task/engine_0/trace.vcd" ]; then
            echo "FORMAL FAIL: mutant $name, task $task ended ${result:-without a status}, not with a counterexample"
            status=1
        fi
    done
done

[ "$status" -eq 0 ] && echo "FORMAL PASS: write data steady at every macro write, every task refuted on its mutant"
exit $status
