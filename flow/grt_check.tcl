# Global route of the placed design

source flow/open_placed.tcl
source flow/slack_report.tcl
read_sdc constraints/acq_chip_func.sdc
source flow/fastroute.tcl
source flow/route_layers.tcl

# Route with a short repair budget, because the count and place of the overflow
# decide here, not the last few edges
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt
estimate_parasitics -global_routing
report_slack grt func
