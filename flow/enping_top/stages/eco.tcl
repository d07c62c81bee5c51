# Timing ECO of the routed top, from extracted parasitics and the partitions' views
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/lib/route_gate.tcl
source flow/enping_top/views.tcl
source flow/enping_top/trunk.tcl
load_top_design 5_2_route tree
rename_colliding_nets
source flow/enping_top/routing_layers.tcl

# Parasitics of the routed database come from a session of their own, as in the partitions' ECO.
exec openroad -no_init -exit -threads [ord::thread_count] << {
  source flow/lib/common.tcl
  source flow/enping_top/views.tcl
  load_design 5_2_route
  rename_colliding_nets
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/5_2_route.spef
} >@ stdout 2>@ stderr
foreach corner [dict keys $corners] {
  read_spef -corner $corner $out_dir/5_2_route.spef
}
# The constraints follow the parasitics, as in sign-off, since the input delays count from the register nearest the mean
# arrival that they find.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
lassign [closable_slack $open_budget_ports] setup hold
puts [format "eco: extracted worst setup %.1f ps, worst hold %.1f ps" $setup $hold]

# Hold at each corner on its own, read from the routed database ahead of any edit
set corner_fixes {}
if {[info exists eco_corner_hold] && $eco_corner_hold} {
  source flow/lib/corner_hold.tcl
  set corner_fixes [corner_hold_fixes 5_2_route $out_dir/5_2_route.spef $hold_margin $setup_margin]
}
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

# Hold at partition pins
# repair_timing cannot put a buffer ahead of a partition's pin (RSZ-3009, with no loads found), and stops there: with the packer's
# budget views, the first round stopped on u_packer/scan_in[15] at -53.2 ps. Each such endpoint under the margin gets delay cells
# ahead of the buffer that drives it, while that buffer drives it alone, as many as its shortfall at the fast corner asks for.
proc mend_block_pin_hold {{rounds 4}} {
  set design_block [ord::get_db_block]
  set mended 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set targets {}
    foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::hold_margin * 1e-12}] -group_path_count 2000 -endpoint_path_count 1] {
      set end [get_property $path_end endpoint]
      if {[get_property $end is_port]} continue
      # A path from an open-budget port is left to the corner pass, which weighs its setup: an HB4 here put 66 ps at SS on
      # eg_ready for 17.7 ps of hold at FF, and took its setup from +1.6 to -87.5 ps (top-route-2).
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port] && [get_full_name $start] in [lmap port [get_ports -quiet $::open_budget_ports] {get_full_name $port}]} {
        puts "mend_block_pin_hold: [get_full_name $end] from open-budget port [get_full_name $start], left"
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
      if {![[$inst getMaster] isBlock]} continue
      # The chain of single-load buffers behind the pin, nearest first
      set chain {}
      set pin $end
      while {1} {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1 || [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
        set pin [get_pins -of_objects $cell -filter "direction == input"]
        lappend chain [get_full_name $pin]
      }
      if {![llength $chain]} {
        puts "mend_block_pin_hold: [get_full_name $end] has no buffer of its own, left to repair"
        continue
      }
      lappend targets [list [get_full_name $end] $chain]
    }
    if {![llength $targets]} break
    set placed 0
    foreach target [lsort -unique -index 0 $targets] {
      lassign $target end chain
      # The bus's channel repeaters take no buffer ahead of them (RSZ-3017), so the cell goes ahead of the nearest buffer that does.
      foreach pin $chain {
        if {![catch {delay_pins [list $pin] [list HB4xp67_ASAP7_75t_$::main_vt] block_pin_hold} message]} {
          incr placed
          break
        }
        puts "mend_block_pin_hold: $end: not ahead of $pin ([lindex [split $message \n] 0])"
      }
    }
    incr mended $placed
    if {!$placed} break
  }
  puts "mend_block_pin_hold: $mended delay cells ahead of partition pins"
}

# The branch pads' nets are made inside the incremental route, so that it routes them: made ahead of it, in the rehearsal
# on the packer's budget views, three of them (clk_pad_net_1098, 1101, 1109) had no guides, the router left them open and the
# stage stopped at its routing check.
global_route -start_incremental
set rebalanced [rebalance_branches]

# Slew and capacitance first: the scan inputs run up to 450 um to the packer's chains with no repeater, and on the extracted
# route 224 pins were over the 320 ps limit at SS.
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: $electrical pins over their slew or capacitance limit"
if {$rebalanced || $setup < 0 || $hold < 0 || $electrical > 0 || [llength $corner_fixes]} {
  repair_design -max_utilization $max_utilization
  repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
  # The cells that hold at each corner asks for go in ahead of the repair, which then sees them.
  foreach {pin cells} $corner_fixes {
    if {[catch {delay_pins [list $pin] [lmap cell $cells { string cat $cell _ASAP7_75t_ $main_vt }] corner_hold} message]} {
      puts "corner hold: $pin: no cell ahead of it ([lindex [split $message \n] 0]), left to the repair"
    }
  }
  mend_block_pin_hold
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
} else {
  global_route -end_incremental
}

save_design 5_3_eco
read_extracted 5_3_eco

# Slew that the reroute leaves shows only on the new extraction: 8 pins stayed over 320 ps at SS, on channel repeaters of group
# 0's bus and two placement buffers (top-route, final). Their drivers are swapped to SLVT, which keeps every wire.
# The extraction has dropped the router's patches from this session's database, and a database saved from it lost them all
# (29,090 minimum-area markers in sign-off, top-route-2). So the swaps go into the saved database in a session of its own.
set swapped [slew_vt_swap]
if {[llength $swapped]} {
  set swaps {}
  foreach name $swapped {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    lappend swaps [$inst getName] [[$inst getMaster] getName]
  }
  exec openroad -no_init -exit -threads [ord::thread_count] << [string map [list SWAPS [list $swaps]] {
    if {[catch {
      source flow/lib/common.tcl
      load_design 5_3_eco
      foreach {name master} SWAPS {
        set inst [[ord::get_db_block] findInst $name]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setDoNotTouch $kept
      }
      save_design 5_3_eco
    } message]} {
      puts stderr "slew swaps: $message"
      exit 1
    }
  }] >@ stdout 2>@ stderr
}
report_trunk 5_3_eco
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_3_eco.electrical.txt
report_boundary_slack 5_3_eco
report_interface_slack 5_3_eco
report_clocks 5_3_eco
