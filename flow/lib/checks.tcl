# Checks that stop a stage

# Timing checks that stop the flow
# Endpoints held constant by case analysis or by a tie (such as an output that the logic never sets) need no timing, clock pins with only a pulse-width check (the register file write clock) are timed as clocks, and macro outputs that drive nothing end no path, so only the others count as unconstrained.
proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "check_setup found unclocked registers, loops or clock faults"
  }
  set unconstrained {}
  set untimed {}
  set hold_only {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] ne "INF"} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} continue
    if {[sta::Pin_is_driver $pin] && ![sta::Pin_is_top_level_port $pin]} continue
    # An endpoint that keeps its hold check, where the mode's constraints take setup off by a false path with its proof from
    # a start that the block's setup names (setup_false_path_starts: the top's scan inputs in functional mode), is listed and
    # not counted.
    if {[get_property $pin slack_min] ne "INF" && [info exists ::setup_false_path_starts]} {
      set path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set start [expr {$path eq "" ? "" : [get_full_name [get_property $path startpoint]]}]
      set allowed 0
      foreach pattern $::setup_false_path_starts {
        if {[string match $pattern $start]} { set allowed 1 }
      }
      if {$allowed} {
        lappend hold_only [get_full_name $pin]
        continue
      }
    }
    # An output that a hardened partition drives, through buffers at most, from a pin that its timing view gives no arc (a pin
    # that the partition holds constant, as the packer holds eg_sop[7]), is listed and not counted.
    set source [partition_source_pin $pin]
    if {$source ne "" && ![llength [get_timing_edges -to $source]]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend unconstrained [get_full_name $pin]
  }
  if {[llength $untimed]} {
    puts "Endpoints driven by partition pins without timing arcs: $untimed"
  }
  if {[llength $hold_only]} {
    puts "Endpoints with a hold check alone ([llength $hold_only]): [lrange $hold_only 0 19]"
  }
  if {[llength $unconstrained]} {
    puts "Unconstrained endpoints: [lrange $unconstrained 0 19]"
    error "[llength $unconstrained] endpoints are unconstrained"
  }
}

# The partition output pin that drives an endpoint through single-input buffers, or nothing
proc partition_source_pin {pin} {
  for {set hops 0} {$hops < 20} {incr hops} {
    if {[get_property $pin is_port]} {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return "" }
      set net [get_nets -quiet [[$bterm getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {[[$inst getMaster] isBlock]} { return $driver }
    if {![get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_buffer]} { return "" }
    set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  }
  return ""
}

proc check_supplies {{stage placed}} {
  set missing {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend missing [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $missing]} {
    puts "Unconnected supply pins: [lrange $missing 0 19]"
    error "[llength $missing] supply pins are on no supply net"
  }
  # Before placement the cells are not on the rails yet, so only the grid itself is checked.
  set options [expr {$stage eq "floorplan" ? "-floorplanning" : ""}]
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$options
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every signal net is routed and the router left no violation.
proc check_routed {{allowed 0}} {
  if {![design_is_routed -verbose]} {
    error "some nets are not routed"
  }
  set violations [drt::detailed_route_num_drvs]
  if {$violations > $allowed} {
    error "detailed routing leaves $violations violations"
  }
  if {$violations} {
    puts "route: $violations markers left, at most $allowed allowed, for sign-off to count"
  }
}
