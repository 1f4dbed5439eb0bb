#!/usr/bin/env bash
# Power, static IR drop and supply EM of every power window
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${POWER_WORK:-build/power_work/windows}
threads=${POWER_THREADS:-4}
config=${POWER_CONFIG:-signoff/acq_chip_common.toml}
volts=${POWER_VOLTS:-1.08}
scale=${EM_SCALE:-1.25}
drop_limit_pct=2.0
workload_windows=${POWER_WORKLOAD_WINDOWS:-combine,pass_b,pass_d,idle}
bist_windows=${POWER_BIST_WINDOWS:-bist_buf0,bist_buf1,bist_work0,bist_work1,bist_code,bist_bank0,bist_bank1,bist_bank2,bist_bank3,bist_bank4,bist_bank5,bist_bank6,bist_bank7}

fail() {
  echo "power_windows: FAIL, $1"
  exit 1
}

for name in POWER_ODB POWER_SPEF POWER_SDC POWER_LIBS EM_TECH_LEF; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$config" "$EM_TECH_LEF"; do
  [ -f "$file" ] || fail "$file not found"
done
command -v openroad >/dev/null || fail "openroad not found"
start=$SECONDS

# Read the feed points of each supply net
sources() {
  python3 - "$config" "$1" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as stream:
    points = tomllib.load(stream).get("power", {}).get("sources", {}).get(sys.argv[2], [])
print(" ".join(f"{layer} {x} {y}" for layer, x, y in points))
EOF
}
vdd_sources=$(sources VDD)
vss_sources=$(sources VSS)
[ -n "$vdd_sources" ] && [ -n "$vss_sources" ] || fail "no [power.sources] for VDD and VSS in $config"

# Count every window on the netlist
POWER_WORK=$work POWER_THREADS=$threads "$here/power_sim.sh" workload=$workload_windows bist=$bist_windows \
  || fail "no toggle counts, see the lines above"
windows=()
for test in workload bist; do
  while read -r window _; do windows+=("$window"); done < "$work/$test.windows"
done

# Analyse both nets, the windows shared out over the threads
runs=$((threads > 1 ? threads / 2 : 1))
echo "power_windows: analysing ${#windows[@]} windows on VDD and VSS in $((2 * runs)) OpenROAD runs"
ir_start=$SECONDS
pids=()
logs=()
for net in VDD VSS; do
  net_sources=$vdd_sources
  [ "$net" = VSS ] && net_sources=$vss_sources
  for part in $(seq 0 $((runs - 1))); do
    list=""
    for index in "${!windows[@]}"; do
      [ $((index % runs)) -eq "$part" ] && list+="${windows[$index]} $work/windows/${windows[$index]}.saif "
    done
    log="$work/ir_${net}_$part.log"
    IR_ODB=$POWER_ODB IR_SPEF=$POWER_SPEF IR_SDC=$POWER_SDC IR_LIBS=$POWER_LIBS IR_TECH_LEF=$EM_TECH_LEF \
      IR_NET=$net IR_VOLTS=$volts IR_SOURCES=$net_sources IR_WINDOWS=$list IR_SCOPE=acq_chip_tb/dut IR_OUT=$work/runs \
      openroad -threads 1 -no_init -exit "$here/ir_windows.tcl" > "$log" 2>&1 &
    pids+=($!)
    logs+=("$log")
  done
done
for index in "${!pids[@]}"; do
  wait "${pids[$index]}"
  grep "^ir_windows: [A-Z]" "${logs[$index]}"
  grep -q "^ir_windows: done" "${logs[$index]}" || fail "IR analysis stopped, see ${logs[$index]}"
done
echo "power_windows: IR analysis took $((SECONDS - ir_start)) s"

# Tabulate power and drop, the drop at the design scale
summary=$work/summary.txt
cat "${logs[@]}" | awk -v volts="$volts" -v scale="$scale" -v limit="$drop_limit_pct" -v order="${windows[*]}" '
  $1 == "ir_windows:" && ($2 == "VDD" || $2 == "VSS") {
    power[$3] = $5
    srams[$3] = $8
    drop[$3, $2] = $11
    seen[$3, $2] = 1
  }
  END {
    count = split(order, names, " ")
    printf "%-11s %9s %9s %9s %9s %11s %11s\n", "window", "power_mW", "SRAMs_mW", "VDD_mV", "VSS_mV", "VDD_pct_x" scale, "VSS_pct_x" scale
    bad = 0
    for (i = 1; i <= count; i++) {
      w = names[i]
      if (!seen[w, "VDD"] || !seen[w, "VSS"]) { printf "%-11s missing\n", w; bad = 1; continue }
      vdd = 100 * scale * drop[w, "VDD"] / 1000 / volts
      vss = 100 * scale * drop[w, "VSS"] / 1000 / volts
      printf "%-11s %9.3f %9.3f %9.3f %9.3f %11.3f %11.3f\n", w, power[w], srams[w], drop[w, "VDD"], drop[w, "VSS"], vdd, vss
      if (vdd >= limit || vss >= limit) bad = 1
    }
    exit bad
  }' > "$summary"
drop_status=$?
sed 's/^/power_windows: /' "$summary"
[ $drop_status -eq 0 ] || echo "power_windows: a window is missing or drops $drop_limit_pct% or more at $scale times its power"

# Hold every strap, via and pad connection to its limit over all windows
em_runs=""
for window in "${windows[@]}"; do em_runs+="$work/runs/$window "; done
echo "power_windows: judging supply current over ${#windows[@]} windows"
em_start=$SECONDS
EM_ODB=$POWER_ODB EM_TECH_LEF=$EM_TECH_LEF EM_RUNS=$em_runs EM_SCALE=$scale EM_TABLE=$work/em_elements.tsv \
  openroad -threads 1 -no_init -exit "$here/check_em.tcl" > "$work/em.log" 2>&1
grep "^check_em: \(run\|PASS\|FAIL\|[A-Za-z0-9]* *[0-9]* elements\)" "$work/em.log"
echo "power_windows: EM check took $((SECONDS - em_start)) s"
failures=""
[ $drop_status -eq 0 ] || failures+="static IR drop (see $summary) "
grep -q "^check_em: PASS" "$work/em.log" || failures+="supply EM (see $work/em.log) "
[ -z "$failures" ] || fail "$failures"
echo "power_windows: PASS, ${#windows[@]} windows below $drop_limit_pct% drop and 60% of the LEF current limit at $scale times their power, in $((SECONDS - start)) s"
