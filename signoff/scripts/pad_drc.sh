#!/usr/bin/env bash
# The kit's DRC decks on the pad ring
#
# pad_drc.sh GDS
#
# Sign-off's DRC reads no cut inside a pad, and leaves the kit's extra rules
# (sg13g2_maximal.drc) out of a release run of this size. This check cuts the pad ring
# out of the chip's GDS: four bands, one along each die edge, from PAD_BAND_OUTER to
# PAD_BAND_INNER um inside it (bond pads, I/O cells, and the supply straps and rings'
# joins to the pads). It runs the kit's main deck and its extra rules on them, with
# run_drc.py, and counts every marker, except:
#  - the density rules, which need the whole die and are left out here (sign-off runs
#    them on the whole die);
#  - Pad.fR, which the kit's bond pad breaks against its own I/O cell (as sign-off notes);
#  - Pad.kR inside the flow platform's bond pad, up to the 144 markers a variant that
#    the bond pad gives alone (its TopVia2 under the opening; tests/check_cases.sh
#    holds the lone bond pad to this count), and Pad.d1R, a recommended rule, once a
#    variant, which the bond pad breaks against its own I/O cell's Activ; a variant
#    with more counts all of them;
#  - markers within 1 um of a band's cut line, where the cut makes the shape.
# PAD_DRC_CLIP=0 runs the decks on the whole GDS instead, for small test cases.
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
gds=${1:-}
work=${PAD_DRC_WORK:-build/scripts/pad_drc}
outer=${PAD_BAND_OUTER:-60}
inner=${PAD_BAND_INNER:-370}
clip=${PAD_DRC_CLIP:-1}
parts=${PAD_DRC_PARTS:-4}
deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

fail() {
  echo "pad_drc: FAIL, $1"
  exit 1
}

[ -n "$gds" ] || fail "usage: pad_drc.sh GDS"
[ -f "$gds" ] || fail "$gds not found"
[ -f "$deck" ] || fail "$deck not found"
command -v klayout >/dev/null || fail "klayout not found"
rm -rf "$work"
mkdir -p "$work"

cuts=()
if [ "$clip" = 1 ]; then
  klayout -b -r "$here/pad_windows.py" -rd input="$gds" -rd output="$work/pad_windows.gds" \
    -rd inner="$inner" -rd outer="$outer" | tee "$work/pad_windows.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q "pad_windows: wrote" "$work/pad_windows.log" || fail "the pad ring was not cut out"
  die=$(sed -n 's/^pad_windows: .*die \([0-9.]*\) x \([0-9.]*\) um$/\1 \2/p' "$work/pad_windows.log")
  read -r width height <<< "$die"
  [ -n "${height:-}" ] || fail "no die size in $work/pad_windows.log"
  cuts=($(awk -v w="$width" -v h="$height" -v o="$outer" -v i="$inner" 'BEGIN {
    printf "--die 0,0,%s,%s --cut %s,0,%s,%s --cut %s,0,%s,%s --cut 0,%s,%s,%s --cut 0,%s,%s,%s\n",
      w, h, o, i, h, w - i, w - o, h, o, w, i, h - i, w, h - o }'))
  input="$work/pad_windows.gds"
  topcell=pad_windows
  # Markers at a cut line are told only in the cells that stand in die coordinates
  die_cells=$(sed -n 's/^pad_windows: cells in die coordinates: //p' "$work/pad_windows.log")
  [ -n "$die_cells" ] || fail "no list of cells in die coordinates in $work/pad_windows.log"
  pattern=$(printf '%s\n' $die_cells | sed 's/[$.]/\\&/g' | paste -sd'|')
  cuts+=(--cut-cell "^($pattern)\$")
else
  input="$gds"
  topcell=$(klayout -b -r "$here/top_cell.py" -rd input="$gds") || fail "no single top cell in $gds"
fi

echo "pad_drc: the kit's main deck and extra rules on $input (top cell $topcell), density left out"
start=$(date +%s)
python3 "$deck" --path="$input" --topcell="$topcell" --run_dir="$work/drc" --mp="$parts" --no_density \
  > "$work/run_drc.log" 2>&1
status=$?
echo "pad_drc: run_drc.py took $(( $(date +%s) - start )) s, exit status $status"
# run_drc.py ends with status 1 when it found a violation; anything else is a crash
if [ $status -eq 1 ]; then
  grep -q "Violated rules are" "$work/run_drc.log" || { tail -n 20 "$work/run_drc.log"; fail "run_drc.py stopped with status 1"; }
elif [ $status -ne 0 ]; then
  tail -n 20 "$work/run_drc.log"; fail "run_drc.py stopped with status $status"
fi
grep -q "Total DRC Run time" "$work/run_drc.log" || { tail -n 20 "$work/run_drc.log"; fail "run_drc.py did not finish"; }
grep -E -m3 "Traceback|^ERROR: |RuntimeError" "$work/run_drc.log" && fail "run_drc.py reported a crash"
reports=("$work"/drc/*.lyrdb)
[ -f "${reports[0]}" ] || fail "no report in $work/drc"
# run_drc.py merges the tables' reports, the extra rules' among them, into one
grep -q "KLayout DRC run for maximum ruleSet completed" "$work"/drc/*_sg13g2_maximal.log 2>/dev/null \
  || fail "the extra rules (sg13g2_maximal) did not complete"

python3 "$here/drc_markers.py" --name pad_drc "${cuts[@]}" \
  --note "Pad.fR=the kit's bond pad against its own I/O cell" \
  --cell-note "Pad.kR@^bondpad_CDNS_@144=the platform's bond pad alone breaks it 144 times (TopVia2 under its opening)" \
  --cell-note "Pad.d1R@^bondpad_70x70\$@1=recommended rule: the bond pad's edge 8.1 um from its own I/O cell's Activ, against 11.2, where the pad ring places it" \
  "${reports[@]}" | grep -v ": read "
exit "${PIPESTATUS[0]}"
