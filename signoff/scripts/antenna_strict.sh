#!/usr/bin/env bash
# Antennas with the metal and gates inside the SRAMs and I/O cells, strictly counted
#
# antenna_strict.sh GDS TOPCELL
#
# The kit's antenna deck counts a driver or diode on a net from the first metal on,
# even where only a higher metal joins it. This run uses a copy of the deck, made
# here at run time, in which a diode or driver counts only from the metal that joins
# it: each layer's metal counts unless a diode is joined through that layer or below.
# It reads the whole GDS, SRAMs included, whose inner wiring check_antennas does not
# see. A ratio up to 220 against the limit of 200 may stand (tool documentation, 'signoff
# help closing', ihp-sg13g2); markers that carry no ratio all count.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gds=${1:-}
topcell=${2:-}
work=${ANTENNA_WORK:-build/scripts/antenna_strict}
threads=${ANTENNA_THREADS:-4}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "antenna_strict: FAIL, $1"
  exit 1
}

[ -n "$gds" ] && [ -n "$topcell" ] || fail "usage: antenna_strict.sh GDS TOPCELL"
[ -f "$gds" ] || fail "$gds not found"
[ -f "$decks/antenna.drc" ] || fail "$decks/antenna.drc not found"
command -v klayout >/dev/null || fail "klayout not found"
mkdir -p "$work"
work=$(cd "$work" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
rm -f "$work/antenna.lyrdb"

# Make the strict copy, and check that each edit took
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$work/strict.drc"
grep -q "put('has_diode', 0)" "$work/strict.drc" || fail "the diode flag edit did not take"
grep -q '{ "d" => diode, var =>' "$work/strict.drc" || fail "the per-layer diode edit did not take"
grep -q 'area(d) > 0.16 ? 0 : area(#{var})' "$work/strict.drc" || fail "the per-layer area edit did not take"
grep -q "^ *script_dir = '$decks'" "$work/strict.drc" || fail "the rule file path edit did not take"

echo "antenna_strict: $gds, top cell $topcell, $threads threads"
start=$(date +%s)
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" -rd log="$work/antenna.log" > "$work/klayout.log" 2>&1
status=$?
echo "antenna_strict: KLayout took $(( $(date +%s) - start )) s, exit status $status"
[ $status -eq 0 ] || { tail -n 20 "$work/klayout.log"; fail "KLayout stopped with status $status"; }
grep -q "ERROR" "$work/klayout.log" && { grep -m3 ERROR "$work/klayout.log"; fail "KLayout reported an error (log $work/klayout.log)"; }
grep -q "Executing rule Ant.i" "$work/klayout.log" || fail "the deck did not reach its last rule (log $work/klayout.log)"
[ -f "$work/antenna.lyrdb" ] || fail "no report $work/antenna.lyrdb"

python3 "$here/drc_markers.py" --name antenna_strict --max-value "Ant.b=220" "$work/antenna.lyrdb"
