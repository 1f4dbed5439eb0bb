#!/usr/bin/env bash
# The project's KLayout checks and the SRAM LEF copy on small cases: each must fail where the case is bad
set -uo pipefail
work=build/tests/check_cases
mkdir -p "$work"
failures=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -eq 1 ]; }; then
    echo "check_cases: $name: $want as expected ($(tail -n 1 "$work/$name.log"))"
  else
    echo "check_cases: $name: expected $want, exit status $status"
    tail -n 5 "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# Strict antennas: a 60 um plate fails, a 7.1 um plate (ratio about 209) stands, a 2 um plate is clean
for side in 60 7.1 2; do
  klayout -b -r tests/cases/antenna/antenna_case.py -rd output="$work/antenna_$side.gds" -rd side="$side" \
    > "$work/antenna_case_$side.log" 2>&1 || { echo "check_cases: FAIL, antenna case $side not written"; exit 1; }
done
expect fail antenna_60 env ANTENNA_WORK="$work/antenna_60" signoff/scripts/antenna_strict.sh "$work/antenna_60.gds" antenna_case
expect pass antenna_7.1 env ANTENNA_WORK="$work/antenna_7.1" signoff/scripts/antenna_strict.sh "$work/antenna_7.1.gds" antenna_case
grep -q "not counted: [0-9]* markers of Ant.b_Metal2 at or under the value 220" "$work/antenna_7.1.log" || { echo "check_cases: antenna_7.1 passed without seeing its markers"; failures=$((failures + 1)); }
expect pass antenna_2 env ANTENNA_WORK="$work/antenna_2" signoff/scripts/antenna_strict.sh "$work/antenna_2.gds" antenna_case

# The SRAM LEF copy: gate areas scaled by (200 - own ratio) / 200; an own ratio at the
# limit, or two different limits, stop it
lefs=tests/cases/antenna
expect pass sram_lef python3 flow/sram_antenna_lef.py $lefs/sram_lef_tech.lef $lefs/sram_lef_macro.lef "$work/sram_lef.lef"
[ "$(grep -o 'ANTENNAGATEAREA [0-9.]*' "$work/sram_lef.lef" | tr '\n' ' ')" = \
  "ANTENNAGATEAREA 0.150000 ANTENNAGATEAREA 0.800000 ANTENNAGATEAREA 1.600000 " ] \
  || { echo "check_cases: sram_lef did not scale the gate areas to 0.15, 0.8 and 1.6"; failures=$((failures + 1)); }
expect fail sram_lef_full python3 flow/sram_antenna_lef.py $lefs/sram_lef_tech.lef $lefs/sram_lef_macro_full.lef "$work/sram_lef_full.lef"
expect fail sram_lef_limits python3 flow/sram_antenna_lef.py $lefs/sram_lef_tech_two_limits.lef $lefs/sram_lef_macro.lef "$work/sram_lef_limits.lef"

# Pad DRC: a grid array over a VDD pad's own TopMetal2 pin fails, the pad alone passes
for array in 1 0; do
  klayout -b -r tests/cases/pad_drc/pad_case.py -rd output="$work/pad_$array.gds" -rd array="$array" \
    > "$work/pad_case_$array.log" 2>&1 || { echo "check_cases: FAIL, pad case $array not written"; exit 1; }
done
expect fail pad_array env PAD_DRC_CLIP=0 PAD_DRC_PARTS=4 PAD_DRC_WORK="$work/pad_1" signoff/scripts/pad_drc.sh "$work/pad_1.gds"
expect pass pad_alone env PAD_DRC_CLIP=0 PAD_DRC_PARTS=4 PAD_DRC_WORK="$work/pad_0" signoff/scripts/pad_drc.sh "$work/pad_0.gds"
grep -q "markers of TV2.a" "$work/pad_array.log" || { echo "check_cases: pad_array did not fail on TV2.a"; failures=$((failures + 1)); }

# The platform's bond pad alone: 144 Pad.kR markers, the count that check-pad-drc notes
expect pass bondpad_alone env PAD_DRC_CLIP=0 PAD_DRC_PARTS=4 PAD_DRC_WORK="$work/bondpad" signoff/scripts/pad_drc.sh \
  "${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
grep -q "noted, not counted: 144 markers of Pad.kR inside bondpad_CDNS_" "$work/bondpad_alone.log" \
  || { echo "check_cases: the lone bond pad did not give 144 Pad.kR markers"; failures=$((failures + 1)); }

if [ $failures -gt 0 ]; then
  echo "check_cases: FAIL, $failures cases"
  exit 1
fi
echo "check_cases: PASS"
