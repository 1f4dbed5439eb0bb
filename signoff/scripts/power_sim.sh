#!/usr/bin/env bash
# Toggle counts of bench windows on the final netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
netlist=${POWER_NETLIST:-}
read -r -a bench <<< "${BENCH_FILES:-}"
read -r -a rtl <<< "${RTL_FILES:-}"
read -r -a libs <<< "${POWER_LIBS:-}"
work=${POWER_WORK:-build/power_work/sim}
threads=${POWER_THREADS:-4}
period_ns=${POWER_PERIOD_NS:-9.433}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "power_sim: FAIL, $1"
  exit 1
}

[ $# -gt 0 ] || fail "usage: power_sim.sh TEST=WINDOW,WINDOW... (for example workload=combine,idle)"
[ -n "$netlist" ] || fail "POWER_NETLIST names no netlist"
[ ${#bench[@]} -gt 0 ] || fail "BENCH_FILES names no bench file"
[ ${#rtl[@]} -gt 0 ] || fail "RTL_FILES names no RTL file"
stdcell_lib=""
for lib in "${libs[@]}"; do
  case "$lib" in *sg13g2_stdcell_*) stdcell_lib=$lib ;; esac
done
[ -n "$stdcell_lib" ] || fail "POWER_LIBS names no standard-cell Liberty"
models=(
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$stdcell_lib" "${bench[@]}" "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done
for tool in verilator make python3 stdbuf; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$work/windows"

# Write the cell models and the simulation copy of the netlist
python3 "$here/power_models.py" "$stdcell_lib" "$netlist" "$work/models.v" "$work/netlist.v" || fail "cell models"
printf '`verilator_config\npublic_flat_rd -module "acq_chip" -var "*"\n' > "$work/public.vlt"

# Build the bench around the RTL and around the netlist
# The netlist's nets are public for reading, so that power_window.cpp can compare them after every time step.
# A build folder left by another checkout names that checkout's sources in its make rules, so each build starts empty.
build() {
  local name=$1 jobs=$2
  shift 2
  rm -rf "${work:?}/$name"
  verilator --cc --exe --build --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN -DFUNCTIONAL \
    --timescale 1ns/1ps --top-module acq_chip_tb -o bench \
    -CFLAGS '-DMODEL_HEADER=\"Vacq_chip_tb.h\" -DMODEL=Vacq_chip_tb' -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    --Mdir "$work/$name" "$here/power_window.cpp" "$@" "$work/models.v" "${models[@]}" > "$work/$name.build.log" 2>&1
}
echo "power_sim: building ${bench[*]} with the RTL and with $netlist in $work"
start=$SECONDS
build rtl 1 "${bench[@]}" "${rtl[@]}" &
rtl_build=$!
build netlist $((threads > 1 ? threads - 1 : 1)) "$work/public.vlt" "${bench[@]}" "$work/netlist.v" &
netlist_build=$!
wait $rtl_build || { tail -20 "$work/rtl.build.log"; fail "Verilator could not build the RTL bench, see $work/rtl.build.log"; }
wait $netlist_build || { tail -20 "$work/netlist.build.log"; fail "Verilator could not build the netlist bench, see $work/netlist.build.log"; }
echo "power_sim: benches built in $((SECONDS - start)) s"

# Read a FIGURE from a run's log
figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1" | tail -1
}

# Check that a run ends with BENCH PASS
passed() {
  local last
  last=$(grep -v '^- ' "$1" | grep -v '^power_window' | grep -v '^\s*$' | tail -1)
  [ "$last" = "BENCH PASS" ] || fail "$1 ends with '$last', not BENCH PASS"
}

# Find the windows in a run on the RTL
tests=()
for request in "$@"; do
  test=${request%%=*}
  windows=${request#*=}
  [ -n "$test" ] && [ -n "$windows" ] && [ "$test" != "$request" ] || fail "cannot read request '$request'"
  echo "power_sim: running +test=$test on the RTL"
  stdbuf -oL "$work/rtl/bench" +test="$test" +period_ns="$period_ns" > "$work/$test.rtl.log" 2>&1
  passed "$work/$test.rtl.log"
  : > "$work/$test.windows"
  for window in ${windows//,/ }; do
    from=$(figure "$work/$test.rtl.log" "${window}_start_ns")
    to=$(figure "$work/$test.rtl.log" "${window}_end_ns")
    [ -n "$from" ] && [ -n "$to" ] || fail "+test=$test printed no FIGURE ${window}_start_ns and ${window}_end_ns"
    echo "$window $from $to" >> "$work/$test.windows"
    echo "power_sim:   $window from $from to $to ns"
  done
  sort -n -k2 -o "$work/$test.windows" "$work/$test.windows"
  tests+=("$test")
done

# Count toggles on the netlist, one test a thread
start=$SECONDS
pids=()
for test in "${tests[@]}"; do
  echo "power_sim: running +test=$test on the netlist, counting $(wc -l < "$work/$test.windows") windows"
  stdbuf -oL "$work/netlist/bench" +test="$test" +period_ns="$period_ns" +windows="$work/$test.windows" \
    +counts="$work/windows" > "$work/$test.netlist.log" 2>&1 &
  pids+=($!)
done
for index in "${!tests[@]}"; do
  test=${tests[$index]}
  wait "${pids[$index]}" || { tail -5 "$work/$test.netlist.log"; fail "+test=$test on the netlist failed, see $work/$test.netlist.log"; }
  grep "^power_window" "$work/$test.netlist.log"
  passed "$work/$test.netlist.log"

  # The netlist must repeat the RTL's FIGUREs and step notes
  diff <(grep '^FIGURE\|^\[' "$work/$test.rtl.log") <(grep '^FIGURE\|^\[' "$work/$test.netlist.log") \
    > "$work/$test.diff" || fail "+test=$test on the netlist differs from the RTL, see $work/$test.diff"
done
echo "power_sim: netlist runs took $((SECONDS - start)) s"

# Write one SAIF a window
counts=()
for test in "${tests[@]}"; do
  while read -r window _; do
    counts+=("$work/windows/$window.counts")
  done < "$work/$test.windows"
done
python3 "$here/power_saif.py" "$netlist" acq_chip_tb/dut "${counts[@]}" || fail "SAIF"
echo "power_sim: PASS, ${#counts[@]} windows counted in $work/windows"
