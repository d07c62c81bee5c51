# Global routing of the top, repair on its parasitics and antenna repair
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/enping_top/partitions.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
source flow/enping_top/route_plan.tcl
load_top_design 4_cts tree
set_wire_rc -clock -layer M7
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

source flow/enping_top/routing_layers.tcl
keep_m7_off_partition_sides
pin_access

# Clock cells stay where the tree put them
# Repair and legalization otherwise move a trunk or tree buffer by a site or two, and the incremental route then lays its net again
# on whatever layer is free: one branch took 136 um of M2 and M4 that way.
set clock_cells 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match {BUF*} [[$inst getMaster] getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr clock_cells
    }
  }
}
puts "global_route: $clock_cells clock buffers held in place"

# The router stops on overflow, and detailed routing must start only from a global route without any.
proc route_or_stop {args} {
  if {[catch {global_route {*}$args -congestion_report_file $::out_dir/5_1_grt.congestion.rpt} message]} {
    save_design 5_1_grt_congested
    error "global route overflows (5_1_grt_congested.odb, 5_1_grt.congestion.rpt): $message"
  }
}
# Group 0's bus jogs up to 140 um in the first channel, where a run on M2 cost it 75 ps against one on M6. Resistance-aware routing
# takes the worst tenth of the nets by slack onto the upper layers first, and it also kept the clock branches on M6 through the
# overflow rounds, where the plain route moved two of them onto 195 um of M4.
route_or_stop -congestion_iterations 50 -verbose -resistance_aware -critical_nets_percentage 10
bus_runs_off_track
clock_nets_off_layers

# Repair on global-route parasitics
# The groups' own views drive the jogs from their output pins more weakly than the budget views did, and repair stops
# (RSZ-3006) when it must buffer a jog ahead of a repeater that it may not touch. The first repeater of each run is released.
# Holding the jogs from repair instead left the detailed route stalled at the same markers, so the buffers were not their cause.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match bus_* [$inst getName]]} continue
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
    $inst setDoNotTouch 0
    # Repair may upsize it in place, so legalization must be free to move it (103 overlaps in channel 0 on the budget views).
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "global_route: $released first repeaters of the bus runs released for repair"
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization $max_utilization
hold_repair global_route
global_route -start_incremental
detailed_placement
route_or_stop -end_incremental

repair_antennas
bus_runs_off_track
clock_nets_off_layers
check_placement -verbose
global_connect
check_supplies
check_partition_supplies

estimate_parasitics -global_routing
report_trunk 5_1_grt
report_stage 5_1_grt
report_boundary_slack 5_1_grt
report_interface_slack 5_1_grt
report_clocks 5_1_grt
save_design 5_1_grt
