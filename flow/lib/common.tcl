# Shared set-up of the OpenROAD stages

set block $::env(BLOCK)
set out_dir build/$block
source flow/lib/platform.tcl
source flow/$block/setup.tcl

proc load_views {} {
  read_lef $::tech_lef
  foreach vt [list $::main_vt $::fast_vt] {
    read_lef [cell_lef $vt]
  }
  foreach name $::macro_names {
    read_lef [macro_lef $name]
  }
  foreach name $::hard_blocks {
    read_lef build/$name/abstract/$name.lef
  }
  source $::platform_dir/liberty_suppressions.tcl

  define_corners {*}[dict keys $::corners]
  dict for {corner kit_corner} $::corners {
    foreach vt [list $::main_vt $::fast_vt] {
      foreach lib [corner_libs $vt $kit_corner] {
        read_liberty -corner $corner $lib
      }
    }
    # RVT buffers only model the drivers outside the block
    read_liberty -corner $corner $::unpacked_lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib
    foreach name $::macro_names {
      read_liberty -corner $corner [macro_lib $name]
    }
  }
}

proc load_design {stage} {
  load_views
  read_db $::out_dir/$stage.odb
  source $::platform_dir/setRC.tcl
  restrict_cells
}

proc restrict_cells {} {
  foreach pattern $::dont_use_cells {
    set_dont_use [get_lib_cells -quiet $pattern]
  }
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_R]
  # SLVT is kept for timing repair, so that placement buffers stay LVT
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
}

proc save_design {stage} {
  write_db $::out_dir/$stage.odb
}

# Constraints are read with strict queries, so that a name that matches nothing stops the stage.
proc read_constraints {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::loose_QUERY {*}$args]
      if {"-quiet" ni $args && [llength $found] == 0} {
        error "QUERY [lindex $args end] matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc constraints/$::block.$mode.sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    error "constraints/$::block.$mode.sdc: $message"
  }
}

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
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] ne "INF"} continue
    if {[sta::pin_sim_logic_value $pin] in {0 1} || [sta::is_clock $pin]} continue
    if {[sta::Pin_is_driver $pin] && ![sta::Pin_is_top_level_port $pin]} continue
    lappend unconstrained [get_full_name $pin]
  }
  if {[llength $unconstrained]} {
    puts "Unconstrained endpoints: [lrange $unconstrained 0 19]"
    error "[llength $unconstrained] endpoints are unconstrained"
  }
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
  set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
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
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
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

proc report_stage {stage} {
  set handle [open $::out_dir/$stage.timing.txt w]
  puts $handle "worst setup slack (ps): [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $handle "total negative slack (ps): [sta::format_time [sta::total_negative_slack_cmd max] 1]"
  close $handle
  sta::redirect_file_append_begin $::out_dir/$stage.timing.txt
  report_design_area
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  sta::redirect_file_end
}
