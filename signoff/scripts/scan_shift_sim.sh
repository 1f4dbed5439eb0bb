#!/usr/bin/env bash
# Scan shift simulation of the scan-inserted netlist
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
netlist=${1:-}
work=${SCAN_WORK:-build/scripts/scan_shift}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "scan_shift_sim: FAIL, $1"
  exit 1
}

[ -n "$netlist" ] || fail "no netlist given (usage: scan_shift_sim.sh NETLIST)"
[ -f "$netlist" ] || fail "$netlist not found"
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Count the spare flip-flops by name
# Their clocks and scan inputs are tied, so they sit in no chain and are held to SPARE_FLOPS instead.
spare_expected=${SPARE_FLOPS:-0}
[[ $spare_expected =~ ^[0-9]+$ ]] || fail "SPARE_FLOPS is '$spare_expected', not a count"
spares=$(grep -cE '^\s*sg13g2_sdf[a-z]+_[0-9]+\s+\\?spare_' "$netlist")
echo "scan_shift_sim: $spares spare flip-flops (spare_*) left out, $spare_expected expected"
[ "$spares" -eq "$spare_expected" ] || fail "found $spares spare flip-flops, SPARE_FLOPS gives $spare_expected"

# Shift long enough for a chain that holds every scan flop
flops=$(( $(grep -cE '^\s*sg13g2_sdf[a-z]+_[0-9]+\s' "$netlist") - spares ))
[ "$flops" -gt 0 ] || fail "$netlist has no scan flip-flop"
cycles=$((flops + 64))
echo "scan_shift_sim: $netlist has $flops scan flip-flops, shifting $cycles cycles per pass"

# Build the kit models
mkdir -p "$work"
"$here/kit_models.sh" "$work/models" || fail "kit models"
models=(
  "$work/models/sg13g2_stdcell_icarus.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$here/physical_cells.v"
)

# Compile with Icarus
echo "scan_shift_sim: compiling in $work"
iverilog -g2012 -s scan_shift_tb -o "$work/scan.vvp" "$here/scan_shift_tb.sv" "$netlist" "${models[@]}" \
  > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | tail -20
[ $status -eq 0 ] || fail "Icarus could not compile the netlist, see $work/compile.log"

# Shift with all clocks, then with each clock alone
echo "scan_shift_sim: simulating"
vvp -n "$work/scan.vvp" +cycles=$cycles 2>&1 | tee "$work/run.log"
grep -q "^SCAN PASS$" "$work/run.log" || fail "see $work/run.log"
echo "scan_shift_sim: PASS, 15 chains shift on their own clocks"
