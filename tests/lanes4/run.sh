#!/bin/bash
# usage: tests/lanes4/run.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "LANES4 FAIL: $*"
    exit 1
}

for tool in iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
out=${BUILD:-build}/lanes4
rm -rf "$out" && mkdir -p "$out" || fail "cannot create $out"

# the bench takes LANES as a parameter, the design by a defparam from a second top, since the bench
# instantiates the chip without overrides
printf 'module clary_bdm_lanes4;\n  defparam clary_bdm_tb.dut.LANES = 4;\nendmodule\n' > "$out/lanes4.sv"
# the runs of design.json, and those of the same bench that signoff/clary_bdm.toml lists as extra benches,
# because the sign-off's bench takes twelve runs at most
python3 -c 'import json, tomllib
runs = json.load(open("design.json"))["bench"]["plusargs"]
for bench in tomllib.load(open("signoff/clary_bdm.toml", "rb")).get("extra_bench", []):
    if bench["top"] == "clary_bdm_tb":
        runs += bench["plusargs"]
print("\n".join(runs))' > "$out/runs.txt" \
    || fail "cannot read the bench runs of design.json and signoff/clary_bdm.toml"
read -ra rtl <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
iverilog -g2012 -DFUNCTIONAL -P clary_bdm_tb.LANES=4 -s clary_bdm_tb -s clary_bdm_lanes4 -o "$out/bench.vvp" \
    "${models[@]}" "${rtl[@]}" tb/clary_bdm_tb.sv "$out/lanes4.sv" > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry:' "$out/compile.log" | tail -n 20; fail "iverilog stopped, see $out/compile.log"; }

# every run of the bench, judged by its last line as the sign-off judges it
failed=0
count=0
while read -r args; do
    [ -n "$args" ] || continue
    count=$((count + 1))
    log=$out/$(echo "$args" | tr -d '+' | tr ' ' ',').log
    start=$(date +%s)
    read -ra plusargs <<< "$args"
    timeout 1200 vvp -n "$out/bench.vvp" "${plusargs[@]}" +period_ns=10 > "$log" 2>&1
    last=$(grep -v '^\s*$' "$log" | grep -v '\$finish called' | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        result=pass
    else
        result=FAIL
        failed=$((failed + 1))
        grep '^ERROR' "$log" | head -n 5
    fi
    echo "$result $args ($(( $(date +%s) - start )) s, $log) $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done < "$out/runs.txt"
[ "$count" -gt 0 ] || fail "no bench runs in design.json"
[ "$failed" -eq 0 ] || fail "$failed of $count runs failed at LANES = 4"
echo "LANES4 PASS: $count runs at LANES = 4"
