#!/usr/bin/env bash
# REVISION read on a final netlist with the kit's cell models
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-}
expected=${2:-}
work=${REVISION_WORK:-$root/build/revision_trial/simulation}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

fail() {
  echo "revision_trial: FAIL, $1"
  exit 1
}

[ -n "$netlist" ] && [ -n "$expected" ] || fail "usage: run.sh NETLIST EXPECTED_REVISION"
[ -f "$netlist" ] || fail "$netlist not found"
for tool in iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# Build the kit models
# The flip-flop outputs get 0.1 ns, or Icarus loses bits behind the clock tree.
mkdir -p "$work"
"$root/signoff/scripts/kit_models.sh" "$work/models" || fail "kit models"
models=(
  "$work/models/sg13g2_stdcell_icarus.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_io/verilog/sg13g2_io.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/signoff/scripts/physical_cells.v"
)

# Compile with Icarus
echo "revision_trial: compiling $netlist in $work"
iverilog -g2012 -s revision_trial_tb -o "$work/revision.vvp" "$root/tests/revision_trial/revision_trial_tb.sv" \
  "$netlist" "${models[@]}" > "$work/compile.log" 2>&1
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/compile.log" | tail -20
[ $status -eq 0 ] || fail "Icarus could not compile the netlist, see $work/compile.log"

# Simulate
echo "revision_trial: simulating, REVISION $expected expected"
vvp -n "$work/revision.vvp" +expected="${expected#0x}" 2>&1 | tee "$work/run.log"
grep -q "^REVISION PASS$" "$work/run.log" || fail "see $work/run.log"
echo "revision_trial: PASS, REVISION reads $expected"
