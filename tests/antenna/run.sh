#!/bin/bash
# usage: tests/antenna/run.sh [--gds FILE]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "ANTENNA FAIL: $*"
    exit 1
}

# fill is floating metal and joins no gate, so the layout before fill gives the same ratios in less time
gds=${BUILD:-build}/final/clary_bdm_unfilled.gds
while [ $# -gt 0 ]; do
    case "$1" in
        --gds) [ $# -ge 2 ] || fail "--gds needs a file"; gds=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

command -v klayout >/dev/null || fail "missing tool klayout"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "missing deck $decks/antenna.drc"
[ -f "$gds" ] || fail "missing layout $gds"
name=$(basename "$gds" .gds)

# klayout resolves a relative report path against the layout's folder
gds=$(realpath "$gds")
out=$(realpath -m "${BUILD:-build}/antenna/$name")
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"
start=$(date +%s)

# the kit's deck counts a diode that only a higher metal joins to the gate as protection at every layer, so a copy
# in the build folder counts a gate's ratio only where no diode is joined below the metal checked
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
    grep -qF "$pattern" "$out/strict.drc" || fail "the kit's antenna deck has changed, no line gives: $pattern"
done

timeout 3600 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=clary_bdm -rd threads="${THREADS:-4}" \
    -rd report="$out/antenna.lyrdb" > "$out/antenna.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "klayout stopped with status $status, see $out/antenna.log"
grep -q "Executing rule Ant.i" "$out/antenna.log" || fail "the deck did not reach its last rule, see $out/antenna.log"
[ -f "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"

python3 - "$out/antenna.lyrdb" <<'PYTHON'
import collections
import re
import sys

text = open(sys.argv[1]).read()
if len(re.findall(r"<category>", text)) < 20:
    print("ANTENNA FAIL: the report lists too few rules to be complete")
    sys.exit(1)
items = re.findall(r"<item>.*?</item>", text, re.S)
counts = collections.Counter(re.search(r"<category>'?([^<']+)'?</category>", item).group(1) for item in items)
for rule, count in sorted(counts.items()):
    print("%-24s %d" % (rule, count))
if items:
    print("ANTENNA FAIL: %d markers" % len(items))
    sys.exit(1)
print("ANTENNA PASS: no gate over its ratio")
PYTHON
status=$?
echo "run time $(( $(date +%s) - start )) s"
exit $status
