# Detailed routing
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
load_design 5_1_grt
set ::clock_tree_built 1
read_constraints func
source flow/lib/routing_layers.tcl
source flow/lib/repair.tcl

foreach name {route_setup_limit route_hold_limit} {
  if {![info exists $name]} {
    set $name $route_slack_limit
  }
}

# Hold repair on global-route parasitics
# In a session that has not routed, a hold buffer does not reroute its nets at once, so this takes about a minute where the same repair in the global-route stage ran past 45 minutes. The new nets are routed together at the end of the incremental route.
estimate_parasitics -global_routing
global_route -start_incremental
set released [release_input_stems -global_routing]
hold_repair detail_route
report_released_loads $released

# Endpoints that hold repair left far short get delay cells of their own, as far as their setup slack allows. On the packer it stopped (RSZ-0064) with FIFO 0's entries up to 45.6 ps short at FF behind shared input buffers, with 105 to 169 ps of setup slack.
mend_hold_pins [expr {-$route_hold_limit / 2.0}]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_2_route.congestion.rpt
estimate_parasitics -global_routing

source flow/lib/route_gate.tcl
if {![info exists open_budget_ports]} {
  set open_budget_ports {}
}
check_route_ready $route_setup_limit $open_budget_ports $route_hold_limit

detailed_route -output_drc $out_dir/5_2_route.drc.rpt -drc_report_iter_step 5 -verbose 1

# Antenna repair reroutes, so it alternates with the router until nothing is left.
for {set round 1} {[check_antennas -report_file $out_dir/5_2_route.antenna.rpt] && $round <= 3} {incr round} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $out_dir/5_2_route.drc.rpt -verbose 1
}
# A route that ends with markers is kept for study and for a repair by hand, since the stage stops here without its database.
if {[drt::detailed_route_num_drvs]} {
  save_design 5_2_route_unclean
}
check_routed

estimate_parasitics -global_routing
report_stage 5_2_route
save_design 5_2_route
