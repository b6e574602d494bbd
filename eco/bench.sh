#!/bin/bash
# usage: eco/bench.sh --netlist FILE.v --bench FILE.sv [--models kit|liberty] [--test NAME]...
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

fail() {
    echo "ECO BENCH FAIL: $*"
    exit 1
}

netlist=""
bench=""
models_from=kit
tests=()
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$1 needs a value"
    case "$1" in
        --netlist) netlist=$2 ;;
        --bench) bench=$2 ;;
        --models) models_from=$2 ;;
        --test) tests+=("$2") ;;
        *) fail "unknown argument $1" ;;
    esac
    shift 2
done
[ -n "$netlist" ] || fail "no --netlist"
[ -n "$bench" ] || fail "no --bench"
[ ${#tests[@]} -gt 0 ] || tests=(registers)

for tool in verilator python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
out=$(dirname "$netlist")/bench_$models_from
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# Icarus cannot read the bench's unpacked structs, so Verilator runs it. With the kit's Verilog models, the cells
# get 0.1 ns on every flop output, as tests/mbist/run.sh has them, since zero-delay outputs let a flop behind
# more clock buffers take its neighbour's new value. Verilator 5.046 leaves the kit's sequential UDPs at their
# first value (a lone sg13g2_dfrbpq_1 keeps Q at 0), so that run fails. The Liberty models are those of
# tests/power/run.sh.
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
sram_models=(
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
case "$models_from" in
    kit)
        cells=$libs/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        [ -f "$cells" ] || fail "missing file $cells"
        sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells" > "$out/sg13g2_stdcell_delayed.v"
        grep -q 'buf #0.1 (Q, ' "$out/sg13g2_stdcell_delayed.v" || fail "no flop output found in $cells"

        # Verilator takes the inout pad of an input pad cell for a driver of the top's input
        sed -E '/^module sg13g2_IOPadIn /,/^endmodule/ s/^(\s*)inout(\s+)pad;/\1input\2pad;/' \
            "$libs/sg13g2_io/verilog/sg13g2_io.v" > "$out/sg13g2_io_inputs.v"
        grep -A8 '^module sg13g2_IOPadIn ' "$out/sg13g2_io_inputs.v" | grep -q 'input\s*pad;' \
            || fail "no input pad cell found"
        models=("$out/sg13g2_io_inputs.v" "$libs/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell_delayed.v")
        ;;
    liberty)
        python3 tests/power/cells.py "$netlist" "$out/cells.v" \
            "$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
            "$libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib" > "$out/cells.log" 2>&1 \
            || fail "no cell models, see $out/cells.log"
        models=("$out/cells.v")
        ;;
    *) fail "unknown model set $models_from, give kit or liberty" ;;
esac
models+=("${sram_models[@]}" tests/power/bondpad_70x70.v)
for file in "${models[@]}" "$netlist" "$bench"; do
    [ -f "$file" ] || fail "missing file $file"
done

# build, with -O0, which compiles several times faster while the runs stay short
rm -f "$out/obj/bench"
verilator --binary -j "${THREADS:-4}" --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
    --top-module clary_bdm_tb --Mdir "$out/obj" -o bench -CFLAGS -O0 "${models[@]}" "$netlist" "$bench" \
    > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
    grep '%Error' "$out/build.log" | head -n 20
    fail "no simulator, see $out/build.log"
fi
echo "build with the $models_from models $(( $(date +%s) - start )) s"

# a run passes as the sign-off reads the bench: BENCH PASS last of its verdicts, and no BENCH FAIL
failed=0
for test in "${tests[@]}"; do
    log=$out/$test.log
    step=$(date +%s)
    timeout 3600 "$out/obj/bench" +test="$test" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
        echo "pass $test: $(grep -m 1 "^test $test done" "$log"), $(( $(date +%s) - step )) s"
    else
        grep -m 5 '^ERROR' "$log"
        summary=$(grep -m 1 "^test $test done" "$log")
        echo "FAIL $test: exit $status, ${verdict:-no verdict}, ${summary:-no summary line}, see $log"
        failed=1
    fi
done
echo "run time $(( $(date +%s) - start )) s"
if [ $failed -ne 0 ]; then
    echo "ECO BENCH FAIL with the $models_from models"
    exit 1
fi
echo "ECO BENCH PASS with the $models_from models"
