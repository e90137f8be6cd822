#!/usr/bin/env bash
set -uo pipefail

# usage: scripts/scan_shift.sh DATABASE CHAIN_REPORT OUT_DIR
# writes the netlist of DATABASE and shifts a random pattern through every chain that CHAIN_REPORT lists
database="${1:-}"
report="${2:-}"
out="${3:-build/checks/scan_shift}"
chains=16
fail() {
    echo "SCAN FAIL: $1"
    exit 1
}

test -s "$database" || fail "database '$database' missing"
test -s "$report" || fail "chain report '$report' missing"
cells="build/platform/asap7/verilog/stdcell"
test -d "$cells" || fail "$cells missing, run make release first"
mkdir -p "$out"

# chain report: chain, position, instance, clock, output pin (QN or Q), stored value (b or ~b) after bit b enters
plusargs=$(awk -v chains="$chains" '
    /^[[:space:]]*(#|$)/ { next }
    NF != 6 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ || $5 !~ /^(QN|Q)$/ || $6 !~ /^~?b$/ {
        print "SCAN FAIL: unparsed line " NR ": " $0; bad = 1; exit
    }
    $1 >= chains { print "SCAN FAIL: chain " $1 " on line " NR; bad = 1; exit }
    $4 != ($1 == chains - 1 ? "ring_clk" : "clk") { print "SCAN FAIL: chain " $1 " on clock " $4 " on line " NR; bad = 1; exit }
    $2 != count[$1] + 0 { print "SCAN FAIL: chain " $1 " position " $2 " out of order on line " NR; bad = 1; exit }
    {
        stored = ($6 == "~b")
        if ($2 > 0 && stored != next_stored[$1]) { print "SCAN FAIL: stored value on line " NR " contradicts the flop before"; bad = 1; exit }
        inverted[$1] = (stored + ($5 == "QN")) % 2
        next_stored[$1] = inverted[$1]
        count[$1]++
        flops++
    }
    END {
        if (bad) exit 1
        line = "+flops=" flops
        for (chain = 0; chain < chains; chain++) {
            if (!(chain in count)) { print "SCAN FAIL: chain " chain " missing"; exit 1 }
            line = line " +length" chain "=" count[chain] " +inverted" chain "=" inverted[chain]
        }
        print line
    }' "$report")
[ $? -eq 0 ] || { echo "$plusargs"; exit 1; }
reported=$(echo "$plusargs" | sed -n 's/^+flops=\([0-9]*\) .*/\1/p')
echo "chain report: $reported flops in $chains chains"

# netlist, with every Vt mapped onto the RVT models and the scan flops onto scan_flop
netlist="$out/lairg_spd_scan.v"
SCAN_DB="$database" SCAN_NETLIST="$out/lairg_spd_written.v" \
    openroad -no_splash -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1 \
    || { tail -5 "$out/netlist.log"; fail "netlist not written"; }
test -s "$out/lairg_spd_written.v" || fail "netlist missing"
flops=$(sed -n 's/^scan flops: \([0-9]*\)$/\1/p' "$out/netlist.log")
[ -n "$flops" ] || fail "no scan flop count in $out/netlist.log"
[ "$flops" -eq "$reported" ] || fail "database has $flops scan flops, chain report $reported"
sed -E -e 's/\bSDFH[a-z0-9]+_ASAP7_75t_(R|L|SL)\b/scan_flop/' \
       -e 's/\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b/\1_ASAP7_75t_R/' "$out/lairg_spd_written.v" > "$netlist"
others=$(grep -cE '^\s*(SDFL|DFF|DHL|DLL)[a-z0-9]*_ASAP7' "$netlist")
[ "$others" -eq 0 ] || fail "$others flops or latches without a race-free model"

iverilog -g2012 -o "$out/scan.vvp" -s lairg_spd_scan_tb "$netlist" tests/scan/scan_flop.v models/*.sv \
    "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    "$cells"/empty.v tests/scan/lairg_spd_scan_tb.sv > "$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; fail "compile"; }

timeout 1800 vvp -n "$out/scan.vvp" +seed=1 $plusargs > "$out/sim.log" 2>&1
grep -E '^(chain|SCAN)' "$out/sim.log"
grep -q "^SCAN \(PASS\|FAIL\)" "$out/sim.log" || { tail -n 5 "$out/sim.log"; fail "simulation ended without a verdict"; }
grep -q "^SCAN PASS" "$out/sim.log" && ! grep -q "^SCAN FAIL" "$out/sim.log"
