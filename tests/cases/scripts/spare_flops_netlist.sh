#!/usr/bin/env bash
# Spare flip-flops in a final netlist
set -euo pipefail

source=${1:?usage: spare_flops_netlist.sh NETLIST OUTPUT}
output=${2:?usage: spare_flops_netlist.sh NETLIST OUTPUT}
[ "$(grep -c '^endmodule' "$source")" -eq 1 ] || { echo "spare_flops_netlist: $source must hold one module"; exit 1; }

# Add two spare flip-flops and their tie cells ahead of endmodule
awk '
  /^endmodule/ {
    print " wire spare_test_1_low;"
    print " wire spare_test_1_high;"
    print " sg13g2_tielo spare_test_1_tie_low (.L_LO(spare_test_1_low));"
    print " sg13g2_tiehi spare_test_1_tie_high (.L_HI(spare_test_1_high));"
    for (i = 0; i < 2; i++) {
      print " sg13g2_sdfrbp_1 spare_test_1_flop" i " (.Q(),"
      print "    .Q_N(),"
      print "    .CLK(spare_test_1_low),"
      print "    .D(spare_test_1_low),"
      print "    .RESET_B(spare_test_1_high),"
      print "    .SCD(spare_test_1_low),"
      print "    .SCE(spare_test_1_low));"
    }
  }
  { print }
' "$source" > "$output"
echo "spare_flops_netlist: wrote $output with spare_test_1_flop0 and spare_test_1_flop1"
