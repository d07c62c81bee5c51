# Timing ECO of the routed top, from extracted parasitics and the partitions' views
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/lib/route_gate.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
load_top_design 5_2_route tree
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
source flow/enping_top/routing_layers.tcl

# Parasitics of the routed database come from a session of their own, as in the partitions' ECO.
exec openroad -no_init -exit -threads [ord::thread_count] << {
  source flow/lib/common.tcl
  load_design 5_2_route
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_2_route.spef
} >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
lassign [closable_slack $open_budget_ports] setup hold
puts [format "eco: extracted worst setup %.1f ps, worst hold %.1f ps" $setup $hold]
report_trunk 5_2_route_extracted

proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

set design_block [ord::get_db_block]
set before {}
foreach inst [$design_block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set rebalanced [rebalance_branches]

# Slew and capacitance first: the scan inputs run up to 450 um to the packer's chains with no repeater, and on the extracted
# route 224 pins were over the 320 ps limit at SS.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins over their slew or capacitance limit"
if {$rebalanced || $setup < 0 || $hold < 0 || $electrical > 0} {
  global_route -start_incremental
  repair_design -max_utilization $max_utilization
  repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
  hold_repair eco

  # Only new and resized cells move, so that the rest of the wiring stands.
  set locked {}
  foreach inst [$design_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new, moved or resized cell loses its wires, so that the router connects it afresh. A cell that was only
  # reconnected, such as a branch root ahead of a new pad, gives up just the nets that its changed pins left and joined, because
  # its other nets include the long branch runs.
  set touched {}
  foreach inst [$design_block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    set nets {}
    if {![dict exists $before $name]} {
      set nets [lindex $state 2]
    } else {
      lassign [dict get $before $name] location master old_nets
      if {[dict get $before $name] eq $state} continue
      if {$location eq [lindex $state 0] && $master eq [lindex $state 1]} {
        foreach old $old_nets new [lindex $state 2] {
          if {$old ne $new} { lappend nets $old $new }
        }
      } else {
        set nets [lindex $state 2]
      }
    }
    foreach name $nets {
      set net [$design_block findNet $name]
      if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
        dict set touched $name $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  detailed_route -output_drc $out_dir/5_3_eco.drc.rpt -droute_end_iter 12 -verbose 1
  check_routed
}

save_design 5_3_eco
read_extracted 5_3_eco
report_trunk 5_3_eco
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_3_eco.electrical.txt
report_boundary_slack 5_3_eco
report_interface_slack 5_3_eco
report_clocks 5_3_eco
