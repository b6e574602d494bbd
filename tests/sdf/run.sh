#!/bin/bash
# usage: tests/sdf/run.sh --db FILE.odb --spef-slow FILE --spef-fast FILE [--tester DIR] [--out DIR] [--corners "slow fast"]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "SDF FAIL: $*"
    exit 1
}

db=""
spef_slow=""
spef_fast=""
tester=${BUILD:-build}/tester
out=${BUILD:-build}/sdf
corners="slow fast"
while [ $# -gt 0 ]; do
    case "$1" in
        --db) [ $# -ge 2 ] || fail "--db needs a file"; db=$2; shift 2 ;;
        --spef-slow) [ $# -ge 2 ] || fail "--spef-slow needs a file"; spef_slow=$2; shift 2 ;;
        --spef-fast) [ $# -ge 2 ] || fail "--spef-fast needs a file"; spef_fast=$2; shift 2 ;;
        --tester) [ $# -ge 2 ] || fail "--tester needs a folder"; tester=$2; shift 2 ;;
        --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        --corners) [ $# -ge 2 ] || fail "--corners needs a list"; corners=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[ -f "$db" ] || fail "missing database '$db'"
for tool in openroad iverilog vvp python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
vectors=(tap_idcode.vec tap_boundary.vec tap_mbist.vec tap_scan.vec scan_flush.vec scan_capture.vec)
for file in "${vectors[@]}"; do
    [ -f "$tester/$file" ] || fail "missing $tester/$file, run tests/tester/run.sh first"
done
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# timing netlist without fill, decap, antenna and bond pad cells, and its chains and macros
SDF_DB=$db SDF_NETLIST=$out/clary_bdm.v openroad -no_init -exit tests/sdf/write_netlist.tcl > "$out/write_netlist.log" 2>&1
[ -s "$out/clary_bdm.v" ] || fail "no netlist from $db, see $out/write_netlist.log"
python3 tests/scan/trace_chains.py "$out/clary_bdm.v" "$out/chains.txt" > "$out/chains.log" || fail "chains broken, see $out/chains.log"

# kit models at 1 ps resolution; the SRAM model keeps its specify block, so FUNCTIONAL is not defined
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
for file in sg13g2_io/verilog/sg13g2_io.v sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v; do
    [ -f "$libs/$file" ] || fail "missing file $libs/$file"
    sed 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' "$libs/$file" > "$out/$(basename "$file")"
done
models=(
    "$out/sg13g2_io.v"
    "$out/sg13g2_stdcell.v"
    "$out/sg13g2_udp.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
benches="clary_bdm_scan_tb:tests/scan/clary_bdm_scan_tb.sv clary_bdm_mbist_tb:tests/mbist/clary_bdm_mbist_tb.sv clary_bdm_vectors_tb:tests/tester/clary_bdm_vectors_tb.sv"
for file in "${models[@]}" tests/scan/clary_bdm_scan_tb.sv tests/mbist/clary_bdm_mbist_tb.sv tests/tester/clary_bdm_vectors_tb.sv; do
    [ -f "$file" ] || fail "missing file $file"
done

declare -A views=([slow]="slow_1p08V_125C max $spef_slow" [fast]="fast_1p32V_m40C min $spef_fast")
for corner in $corners; do
    [ -n "${views[$corner]:-}" ] || fail "unknown corner $corner"
    read -r view pick spef <<< "${views[$corner]}"
    [ -f "$spef" ] || fail "missing SPEF '$spef' of the $corner corner"
    dir=$out/$corner
    mkdir -p "$dir"

    # SDF of the corner, then the grouped netlist with its wire delays and the cells' SDF
    SDF_DB=$db SDF_SPEF=$spef SDF_CORNER=$view SDF_OUT=$dir/clary_bdm.sdf THREADS=${THREADS:-3} \
        openroad -no_init -exit tests/sdf/write_sdf.tcl > "$dir/write_sdf.log" 2>&1
    [ -s "$dir/clary_bdm.sdf" ] || fail "no SDF for the $corner corner, see $dir/write_sdf.log"
    grep -i 'unannotated' "$dir/write_sdf.log" | sed "s/^/$corner: /"
    python3 tests/sdf/annotated_netlist.py --netlist "$out/clary_bdm.v" --sdf "$dir/clary_bdm.sdf" --pick "$pick" \
        --models "${models[0]}" "${models[1]}" "${models[3]}" --netlist-out "$dir/clary_bdm_grouped.v" \
        --sdf-out "$dir/clary_bdm_cells.sdf" --report "$dir/annotation.txt" > /dev/null \
        || fail "annotated_netlist.py stopped for the $corner corner"
    python3 tests/mbist/find_macros.py "$dir/macros.svh" --netlist "$dir/clary_bdm_grouped.v" > "$dir/macros.log" \
        || fail "SRAM macros not found, see $dir/macros.log"

    # each bench with the annotation at time zero
    for entry in $benches; do
        top=${entry%%:*}
        bench=${entry#*:}
        printf 'module sdf_annotation;\n  initial $sdf_annotate("%s", %s.dut);\nendmodule\n' \
            "$dir/clary_bdm_cells.sdf" "$top" > "$dir/$top.annotate.v"
        iverilog -g2012 -gspecify -I "$dir" -s "$top" -s sdf_annotation -o "$dir/$top.vvp" \
            "${models[@]}" "$dir/clary_bdm_grouped.v" "$bench" "$dir/$top.annotate.v" > "$dir/$top.compile.log" 2>&1
        status=$?
        if [ $status -ne 0 ] || grep -q ': error:' "$dir/$top.compile.log"; then
            grep -v 'sorry:\|warning:' "$dir/$top.compile.log" | tail -n 20
            fail "iverilog stopped, see $dir/$top.compile.log"
        fi
    done
done

# the runs, up to three at a time
runs=()
for corner in $corners; do
    dir=$out/$corner
    runs+=("$corner scan clary_bdm_scan_tb +chains=$out/chains.txt")
    runs+=("$corner mbist clary_bdm_mbist_tb")
    runs+=("$corner tap_idcode clary_bdm_vectors_tb +tap=$tester/tap_idcode.vec")
    runs+=("$corner tap_boundary clary_bdm_vectors_tb +tap=$tester/tap_boundary.vec")
    runs+=("$corner tap_mbist clary_bdm_vectors_tb +tap=$tester/tap_mbist.vec")
    runs+=("$corner scan_flush clary_bdm_vectors_tb +tap=$tester/tap_scan.vec +scan=$tester/scan_flush.vec")
    runs+=("$corner scan_capture clary_bdm_vectors_tb +tap=$tester/tap_scan.vec +scan=$tester/scan_capture.vec")
done
for run in "${runs[@]}"; do
    read -r corner name top arguments <<< "$run"
    while [ "$(jobs -rp | wc -l)" -ge 3 ]; do
        wait -n
    done
    ( run_start=$(date +%s)
      # shellcheck disable=SC2086
      timeout 7200 vvp -n "$out/$corner/$top.vvp" $arguments > "$out/$corner/$name.log" 2>&1
      echo "vvp exit $? after $(( $(date +%s) - run_start )) s" >> "$out/$corner/$name.log" ) &
done
wait

# results, and what the annotation could not place
failed=0
for run in "${runs[@]}"; do
    read -r corner name top arguments <<< "$run"
    log=$out/$corner/$name.log
    result=$(grep -E '^(SCAN|MBIST|VECTORS) ' "$log" | tail -n 1)
    [[ "$result" == *" PASS"* ]] || failed=1
    grep '^SDF ERROR' "$log" | sed -E 's/^SDF ERROR: [^:]*:[0-9]+: //' | sort | uniq -c | sed "s/^/  $corner $name sdf: /" | head -n 5
    echo "$corner $name: ${result:-no result, see $log} ($(tail -n 1 "$log"))"
done
echo "run time $(( $(date +%s) - start )) s"
exit $failed
