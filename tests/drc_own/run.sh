#!/bin/bash
# usage: tests/drc_own/run.sh [--out DIR]
# Runs the own deck flow/recommended.drc, as the sign-off runs it, on small layouts drawn here: each case gives the
# number of TM2.bR markers that the rule asks for, and the test fails if any count differs.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

fail() {
    echo "DRC OWN FAIL: $*"
    exit 1
}

out=${BUILD:-build}/drc_own
while [ $# -gt 0 ]; do
    case "$1" in
        --out) [ $# -ge 2 ] || fail "--out needs a folder"; out=$2; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done

command -v klayout >/dev/null || fail "missing tool klayout"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck=$root/flow/recommended.drc
[ -f "$deck" ] || fail "missing deck $deck"
out=$(realpath -m "$out")
rm -rf "$out"
mkdir -p "$out" || fail "cannot create $out"

# case name, expected markers, then TopMetal2 boxes as x1,y1,x2,y2 in um (layer 134/0; 27/0 where marked ind:)
cat > "$out/cases.txt" <<'CASES'
rings_4um 1 0,0,200,10 0,14,200,24
rings_5um 0 0,0,200,10 0,15,200,25
narrow_beside_wide 1 0,0,100,10 0,13,100,15
exactly_5um_wide 0 0,0,200,5 0,9,200,14
short_run 0 0,0,50,10 0,14,50,24
long_run 1 0,0,50.5,10 0,14,50.5,24
inductor_area 0 0,0,200,10 0,14,200,24 ind:-10,-10,210,34
CASES

failed=0
while read -r name expected boxes; do
    # klayout's own Ruby draws each case, so no other tool is needed
    cat > "$out/$name.rb" <<RUBY
layout = RBA::Layout.new
layout.dbu = 0.001
top = layout.create_cell("drc_case")
metal = layout.layer(134, 0)
inductor = layout.layer(27, 0)
"$boxes".split.each do |box|
  layer = box.start_with?("ind:") ? inductor : metal
  x1, y1, x2, y2 = box.sub("ind:", "").split(",").map(&:to_f)
  top.shapes(layer).insert(RBA::DBox.new(x1, y1, x2, y2))
end
layout.write("$out/$name.gds")
RUBY
    klayout -b -r "$out/$name.rb" > "$out/$name.draw.log" 2>&1 || fail "$name: drawing failed, see $out/$name.draw.log"
    timeout 600 klayout -b -r "$deck" -rd input="$out/$name.gds" -rd top_cell=drc_case \
        -rd report="$out/$name.lyrdb" > "$out/$name.log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "$name: klayout stopped with status $status, see $out/$name.log"
    [ -f "$out/$name.lyrdb" ] || fail "$name: no report $out/$name.lyrdb"
    grep -q "<name>TM2.bR</name>" "$out/$name.lyrdb" || fail "$name: the report has no TM2.bR category"
    found=$(grep -c "<category>'\?TM2.bR'\?</category>" "$out/$name.lyrdb")
    if [ "$found" -eq "$expected" ]; then
        echo "pass $name: $found TM2.bR marker(s)"
    else
        echo "FAIL $name: $found TM2.bR marker(s), expected $expected"
        failed=1
    fi
done < "$out/cases.txt"

[ $failed -eq 0 ] || fail "a case gave the wrong number of markers"
echo "DRC OWN PASS: flow/recommended.drc on $(wc -l < "$out/cases.txt") cases"
