# Timing ECO on the routed database, from extracted parasitics
source flow/lib/common.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/repair.tcl
source flow/lib/pins.tcl

# ECO_SOURCE names another routed database to start from, for a second round by hand.
set source_stage [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_2_route"}]
load_design $source_stage
set ::clock_tree_built 1
read_constraints func
source flow/lib/routing_layers.tcl

# Side pins
if {$pin_layer eq "M6"} {
  narrow_side_pins
}

# Parasitics come from a session of their own. After extract_parasitics in this session the router took every net of the group for unrouted and laid new wires over the old ones (1.9 million violations), and a database written after it had lost the router's patches (99,366 patch rectangles down to 6).
proc extract_apart {stage} {
  exec openroad -no_init -exit -threads [ord::thread_count] << [string map [list STAGE $stage] {
    source flow/lib/common.tcl
    load_design STAGE
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/STAGE.spef
  }] >@ stdout 2>@ stderr
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::out_dir/$stage.spef
  }
}
extract_apart $source_stage
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "all"}]
set before [expr {$pass eq "all" ? "5_3_eco.before" : "5_3_eco.$pass.before"}]
report_stage $before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/$before.electrical.txt

# Slack before the round, with the paths from the open ports reported apart
source flow/lib/route_gate.tcl
if {![info exists open_budget_ports]} {
  set open_budget_ports {}
}
lassign [closable_slack $open_budget_ports] setup hold
puts [format "eco: extracted worst setup %.1f ps from other starts, worst hold %.1f ps" $setup $hold]

proc slew_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}

# Place, master and nets of one cell
proc cell_state {inst} {
  set nets [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}
  }]
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}

# Detailed route of an ECO, again after a pin without an access point
# The router can stop in a later iteration with DRT-1231 on a pin whose net the ECO did not touch, when every access point of
# the pin lies outside the routing window of that iteration (packer-eco-1, packer-eco-3). The wires of those pins' nets are
# then taken out as well, and the route runs again from the same database, which the stopped run has not written, up to
# eco_route_attempts times. Any other error, a message that names no pin, or a pin that is not in the design stops the stage.
proc eco_detailed_route {args} {
  set attempts [expr {[info exists ::eco_route_attempts] ? $::eco_route_attempts : 4}]
  set design_block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set log $::out_dir/5_3_eco.route_attempt$attempt.log
    file delete $log
    if {![catch {tee -file $log [list detailed_route {*}$args]} message]} {
      return
    }
    if {$message ne "DRT-1231" || $attempt >= $attempts} {
      error "eco: detailed route attempt $attempt stopped: $message"
    }
    set handle [open $log]
    set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set nets {}
    foreach {line pin} $pins {
      # The router prints the name as the database holds it, with the brackets escaped.
      set split [string last / $pin]
      set inst [$design_block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names $pin, which is not in the design"
      }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: DRT-1231 names $pin, which has no net"
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {![dict size $nets]} {
      error "eco: detailed route attempt $attempt stopped on DRT-1231 without naming a pin"
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: DRT-1231 in attempt $attempt on [expr {[llength $pins] / 2}] pins; the wires of [dict size $nets] nets ([join [dict keys $nets] {, }]) taken out, route again"
  }
}

# Edits inside an incremental route, then the reroute of every net they touched
proc reroute_after {whole edits} {
  set design_block [ord::get_db_block]
  set before {}
  foreach inst [$design_block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  global_route -start_incremental
  uplevel 1 $edits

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

  # The wires of every net on a new, moved, resized or reconnected cell are taken out, so that the router connects them afresh.
  # With whole set, every signal wire is taken out and the block routed again on the global route's guides. A pass that
  # routes its touched nets falls back to that when they leave markers, in a block that sets eco_reroute_all.
  set touched {}
  foreach inst [$design_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  if {$whole} {
    set touched [signal_nets]
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  eco_route_with_antennas

  set allowed [expr {[info exists ::route_markers_allowed] ? $::route_markers_allowed : 0}]
  if {!$whole && [info exists ::eco_reroute_all] && $::eco_reroute_all && [drt::detailed_route_num_drvs] > $allowed} {
    puts "eco: [drt::detailed_route_num_drvs] markers after the route of the touched nets, the whole block routed again"
    global_route -start_incremental
    foreach net [dict values [signal_nets]] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    eco_route_with_antennas
  }
  check_routed $allowed
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

proc eco_route_with_antennas {} {
  set end_iteration [expr {[info exists ::route_end_iteration] ? [list -droute_end_iter $::route_end_iteration] : {}}]
  eco_detailed_route -output_drc $::out_dir/5_3_eco.drc.rpt -verbose 1 {*}$end_iteration
  for {set round 1} {[check_antennas -report_file $::out_dir/5_3_eco.antenna.rpt] && $round <= 3} {incr round} {
    repair_antennas
    detailed_placement
    eco_detailed_route -output_drc $::out_dir/5_3_eco.drc.rpt -verbose 1 {*}$end_iteration
  }
}

set electrical [slew_violations]
puts "eco: $electrical pins over their slew or capacitance limit"

# The round
# Setup is left to the threshold swaps after the route. ECO_PASS=hold runs only the hold pass below, on a database that has had its round.
# A block that sets eco_reroute_all routes the whole block again in the round.
# A block that sets eco_reroute to 0 gets the threshold swaps alone, which keep every wire; its hold and slew misses stand for sign-off to list.
if {![info exists eco_reroute]} {
  set eco_reroute 1
}
if {!$eco_reroute} {
  puts "eco: no reroute (eco_reroute 0), threshold swaps only"
}
if {$eco_reroute && $pass eq "all" && ($hold < 0 || $electrical > 0 || [info exists shift_hold_pins])} {
  # Hold endpoints under half the margin
  # repair_timing left the worst of them where they were in the first round (RSZ-0064), so they get a delay cell first.
  set short_pins [short_hold_pins [expr {$hold_margin / 2.0}] 60]

  reroute_after [expr {[info exists eco_reroute_all] && $eco_reroute_all}] {
    if {[llength $short_pins]} {
      delay_pins $short_pins [list HB2xp67_ASAP7_75t_$main_vt] hold_mend
    }

    # Hold in shift
    # Shift times the reset inputs as core inputs with no minimum delay, and only the functional constraints are read here, so the reset synchronizers' first stages get fixed delay cells.
    if {[info exists shift_hold_pins]} {
      delay_pins $shift_hold_pins [lmap cell $shift_hold_cells { string cat $cell _ASAP7_75t_ $main_vt }] shift_hold
    }

    # Slew and hold
    # The scan hops leave weak flop outputs on long nets, whose slew only the extracted parasitics show.
    repair_design -max_utilization $max_utilization
    hold_repair eco
  }

  # The rest runs in a session of its own on the saved round (ECO_PASS=hold, the stage's second command), because the
  # router crashed in its pin access (signal 11 in FlexPA) when the hold pass routed again in the session of a whole-block
  # route, and a second session started from this one ran out of memory beside it (group-route-7). The round's database
  # also outlives a failure of the stage there.
  save_design 5_3_1_eco
  exit
}

# Hold at each corner on its own, and port buffers for bare inputs (eco_corner_hold in the block's setup)
if {[info exists eco_corner_hold] && $eco_corner_hold} {
  source flow/lib/corner_hold.tcl
  set fixes [corner_hold_fixes $source_stage $out_dir/$source_stage.spef $hold_margin $setup_margin]
  reroute_after 0 {
    buffer_bare_inputs
    foreach {pin cells} $fixes {
      delay_pins [list $pin] [lmap cell $cells { string cat $cell _ASAP7_75t_ $main_vt }] corner_hold
    }
  }
  save_design 5_3_eco
  extract_apart 5_3_eco
}

# Hold pass on the new extraction
# repair_design speeds up the flop outputs it buffers, and the hold repair after it still sees their old parasitics, so on the group two paths from those flops came out 20.3 and 2.2 ps short of hold at FF. Each endpoint under half the margin with the setup slack to spare gets delay cells.
# The slew that the first pass's buffers leave shows only on the new extraction too (15 scan inputs of the group in its second round), so repair_design runs again ahead of the delay cells.
# Input stems that miss setup give back the hold cells that the extraction shows they do not need (hold_stem_trims), which a
# threshold swap cannot make up: on the group, two scan inputs kept 93 ps of hold slack at FF and missed setup by 35 ps at SS.
# Slew that a threshold swap of the driver mends needs no new route (on the group, one flop input at 326 ps against 320 after the second pass).
slew_vt_swap
set short_pins [short_hold_pins [expr {$hold_margin / 2.0}] 60]
set trims [hold_stem_trims $eco_setup_margin]
if {$eco_reroute && ([llength $short_pins] || [slew_violations] > 0 || [llength $trims])} {
  reroute_after 0 {
    if {[llength $trims]} {
      drop_buffers $trims
    }
    repair_design -max_utilization $max_utilization
    mend_hold_pins [expr {$hold_margin / 2.0}]
  }
}

save_design 5_3_eco
extract_apart 5_3_eco

# Setup on the new extraction
# Threshold swaps keep every wire, so they come after routing and need neither a new route nor a new extraction.
set late_swaps [slew_vt_swap]
if {[sta::worst_slack_cmd max] * 1e12 < $eco_setup_margin} {
  fast_vt_swap $eco_setup_margin
  save_design 5_3_eco
} elseif {[llength $late_swaps]} {
  save_design 5_3_eco
}
report_stage 5_3_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/5_3_eco.electrical.txt
report_clocks 5_3_eco

# Shift mode, in a session of its own, because constraints read into a session add up
exec openroad -no_init -exit -threads [ord::thread_count] << {
  source flow/lib/common.tcl
  source flow/lib/reports.tcl
  load_design 5_3_eco
  set ::clock_tree_built 1
  read_constraints shift
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $out_dir/5_3_eco.spef
  }
  set ::watched_paths {}
  report_stage 5_3_eco.shift
} >@ stdout 2>@ stderr
