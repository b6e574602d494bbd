#!/bin/bash
# usage: tests/power/run.sh [--netlist FILE.v] [--spef FILE.spef] [--idle-limit PERCENT] [--quarter-limit PERCENT]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "POWER FAIL: $*"
    exit 1
}

build=${BUILD:-build}
netlist=$build/final/clary_bdm.v
spef=$build/final/clary_bdm.spef
limits=()
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || fail "--netlist needs a file"; netlist=$2; shift 2 ;;
        --spef) [ $# -ge 2 ] || fail "--spef needs a file"; spef=$2; shift 2 ;;
        --idle-limit|--quarter-limit) [ $# -ge 2 ] || fail "$1 needs a percentage"; limits+=("$1" "$2"); shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

for tool in verilator sta python3 sha256sum; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
libs=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell_lib=$libs/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io_lib=$libs/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
sram_models=(
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v"
    "$libs/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$spef" "$stdcell_lib" "$io_lib" "${sram_models[@]}" tb/clary_bdm_tb.sv tests/cases/workload_in.hex; do
    [ -f "$file" ] || fail "missing file $file"
done

out=$build/power
find "$out" -maxdepth 1 -type f -delete 2>/dev/null
mkdir -p "$out" || fail "cannot create $out"
sha256sum "$netlist" > "$out/netlist.sha256"
start=$(date +%s)

# cell models from Liberty
python3 tests/power/cells.py "$netlist" "$out/cells.v" "$stdcell_lib" "$io_lib" > "$out/cells.log" 2>&1 \
    || fail "no cell models, see $out/cells.log"

# the netlist under the bench, compiled with -O0, which builds four times faster while the runs stay short
rm -f "$out/obj/sim"
verilator --cc --exe --build -j 4 --timing --trace-saif --trace-underscore --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --top-module power_top --Mdir "$out/obj" -o sim -CFLAGS -O0 \
    "$out/cells.v" "${sram_models[@]}" "$netlist" tests/power/bondpad_70x70.v tb/clary_bdm_tb.sv \
    tests/power/power_top.sv tests/power/sim_main.cpp > "$out/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -x "$out/obj/sim" ]; then
    grep '%Error' "$out/build.log" | head -n 20
    fail "no simulator, see $out/build.log"
fi
echo "build $(( $(date +%s) - start )) s"

# windows in in_clk cycles, a slot being 6,656 cycles with two lanes: full load from the first sample of burst 2,
# one in four over the second period of four slots, idle from cycle 3,000, after the register reads that open the run
declare -A windows=(
    [workload]="+window_anchor=burst +window_offset=13312 +window_cycles=26624"
    [quarter]="+window_anchor=burst +window_offset=26624 +window_cycles=26624"
    [idle]="+window_anchor=start +window_offset=3000 +window_cycles=19968"
    [mbist]="+window_anchor=start +window_offset=100 +window_cycles=38000"
)
runs=(workload quarter idle mbist)
step=$(date +%s)
for run in "${runs[@]}"; do
    read -ra window <<< "${windows[$run]}"
    timeout 900 "$out/obj/sim" "+test=$run" +period_ns=10 "${window[@]}" "+saif=$out/$run.sim.saif" \
        > "$out/$run.log" 2>&1 &
done
wait
for run in "${runs[@]}"; do
    last=$(grep -v '^- ' "$out/$run.log" | grep -v '^\s*$' | tail -n 1)
    if grep -q 'BENCH FAIL\|WINDOW ERROR' "$out/$run.log" || [ "$last" != "BENCH PASS" ]; then
        grep '^ERROR\|WINDOW ERROR' "$out/$run.log" | head -n 10
        fail "the $run run does not pass on $netlist, see $out/$run.log"
    fi
    grep -q '^SAIF window' "$out/$run.log" || fail "the $run run wrote no activity, see $out/$run.log"
done
grep -q ' 0 cycles with in_valid, 0 spi_sck edges' "$out/idle.log" \
    || fail "the idle window holds samples or register accesses, see $out/idle.log"
echo "bench runs $(( $(date +%s) - step )) s"

# activity of every pin over its window
step=$(date +%s)
for run in "${runs[@]}"; do
    python3 tests/power/saif.py "$netlist" "$out/$run.sim.saif" "$out/$run.sim.saif.start" "$out/$run.saif" \
        > "$out/$run.saif.log" 2>&1 &
done
wait
for run in "${runs[@]}"; do
    grep -q ' pins over ' "$out/$run.saif.log" || fail "$(tail -n 1 "$out/$run.saif.log")"
    echo "$run: $(grep ' pins over ' "$out/$run.saif.log")"
done
rm -f "$out"/*.sim.saif "$out"/*.sim.saif.start
echo "activity $(( $(date +%s) - step )) s"

# power at the typical corner with the routed parasitics
step=$(date +%s)
for run in workload quarter idle; do
    POWER_NETLIST=$netlist POWER_SPEF=$spef POWER_SAIF=$out/$run.saif \
        timeout 900 sta -no_init -exit tests/power/power.tcl > "$out/$run.power.txt" 2>&1 &
done
wait
for run in workload quarter idle; do
    grep -q '^Error' "$out/$run.power.txt" && fail "$(grep -m 1 '^Error' "$out/$run.power.txt")"
done
echo "power analysis $(( $(date +%s) - step )) s"

python3 tests/power/sram_idle.py --netlist "$netlist" --digest "$out/netlist.sha256" \
    --idle "$out/idle.saif" --workload "$out/workload.saif" --mbist "$out/mbist.saif" > "$out/sram_idle.txt" 2>&1
grep '^ERROR\|^SRAM IDLE' "$out/sram_idle.txt" || echo "SRAM IDLE FAIL: no result, see $out/sram_idle.txt"

echo "run time $(( $(date +%s) - start )) s"
python3 tests/power/report.py --dir "$out" "${limits[@]}" | tee "$out/summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ]
