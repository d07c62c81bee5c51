# Detailed routing of the top, on the partitions' views
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/lib/route_gate.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
source flow/enping_top/route_plan.tcl
load_top_design 5_1_grt tree
set_wire_rc -clock -layer M7
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/enping_top/routing_layers.tcl

# Hold repair on global-route parasitics
estimate_parasitics -global_routing
global_route -start_incremental
hold_repair detail_route
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/5_2_route.congestion.rpt
estimate_parasitics -global_routing
bus_runs_off_track
clock_nets_off_layers

# Route gate
# As the shared gate, but hold is also taken only from starts that are not open budget ports.
set open_ports [get_ports $open_budget_ports]
set starts [all_registers -clock_pins]
foreach port [all_inputs] {
  if {$port ni $open_ports} {
    lappend starts $port
  }
}
foreach port $open_ports {
  puts [format "from %s, setup %.1f ps, hold %.1f ps (open budget)" [get_full_name $port] [worst_from max $port] [worst_from min $port]]
}
set setup [worst_from max $starts]
set hold [worst_from min $starts]
if {$setup < -$route_setup_limit || $hold < -$route_slack_limit} {
  error [format "slack %.1f ps setup and %.1f ps hold is more than %s and %s ps short, so detailed routing is not started" \
    $setup $hold $route_setup_limit $route_slack_limit]
}
puts [format "route gate: worst setup slack from other starts %.1f ps, worst hold slack %.1f ps" $setup $hold]

# The global router is given M8 with no capacity, and the detailed router must not use it, because the M8 straps run there.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The router stops after 12 iterations, because markers that it cannot resolve otherwise keep it going for 64 (the last top stalled
# at 234 from the fifth on), and the stage checks below then report what is left.
detailed_route -output_drc $out_dir/5_2_route.drc.rpt -drc_report_iter_step 5 -droute_end_iter 12 -verbose 1

# Antenna repair reroutes, so it alternates with the router until nothing is left.
for {set round 1} {[check_antennas -report_file $out_dir/5_2_route.antenna.rpt] && $round <= 3} {incr round} {
  repair_antennas
  detailed_placement
  detailed_route -output_drc $out_dir/5_2_route.drc.rpt -verbose 1
}
if {[drt::detailed_route_num_drvs]} {
  save_design 5_2_route_unclean
}
check_routed

estimate_parasitics -global_routing
report_trunk 5_2_route
report_stage 5_2_route
report_boundary_slack 5_2_route
report_interface_slack 5_2_route
save_design 5_2_route
