# Hold repair
# The kit's HB hold buffers fall under the fractional sizes that the flow keeps out, and are freed for hold repair alone, where one can stand for a chain of plain buffers.
# A hold buffer is taken back only when it lowers the design's worst setup slack, so setup from the open-budget ports, which is the worst, is set aside during the repair. Otherwise a buffer could take any other path down to that slack (in0_eop to -43.5 ps in the packer).
# The exception that sets them aside ends at the clocks. OpenSTA's unset takes every exception whose -from meets the ports, the constraints' own among them, unless it is given an end as well; with -to the clocks it takes only exceptions that name both, which the constraints do not use.
proc set_aside_open_ports {ports} {
  if {[llength $ports]} {
    set_false_path -setup -from $ports -to [all_clocks]
  }
}

proc restore_open_ports {ports} {
  if {[llength $ports]} {
    unset_path_exceptions -setup -from $ports -to [all_clocks]
  }
}

proc hold_repair {stage} {
  set hold_cells [get_lib_cells HB*_ASAP7_75t_$::main_vt]
  unset_dont_use $hold_cells
  set open_ports [get_ports -quiet [expr {[info exists ::open_budget_ports] ? $::open_budget_ports : {}}]]
  set_aside_open_ports $open_ports
  set cells_before [llength [get_cells *]]
  repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization -max_buffer_percent 25
  puts "$stage: [expr {[llength [get_cells *]] - $cells_before}] hold buffers"
  restore_open_ports $open_ports
  set_dont_use $hold_cells
}

# Input stems
# Hold repair puts its buffers on the net that the path shares, so one late load of an input port can delay every load behind the port, and on later parasitics the early loads then miss setup for delay that they never needed. Where setup from a port is short, its chain of single-load buffers goes back to one plain port buffer, and the repair that follows delays only the loads that still miss hold. The parasitics are estimated again as given afterwards, because the repair stops on nets edited outside it (EST-0104).
proc release_input_stems {parasitics} {
  set block [ord::get_db_block]
  set released {}
  foreach port [all_inputs -no_clocks] {
    set net [get_nets [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    set chain {}
    while {[llength [set loads [get_pins -quiet -of_objects $net -filter "direction == input"]]] == 1} {
      set cell [get_cells -of_objects $loads]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      lappend chain $cell
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    if {![llength $chain]} continue
    set delayed [lsearch -all -inline -glob [lmap cell $chain { get_name $cell }] hold*]
    set input [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
    set setup [get_property $input slack_max]
    if {![llength $delayed] || $setup eq "INF" || $setup >= 0} continue

    # One plain buffer left, the rest of the chain removed
    set first [lindex $chain 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $chain] > 1} {
      remove_buffers {*}[lmap cell [lrange $chain 1 end] { get_full_name $cell }]
    }
    replace_cell $first [lindex [get_lib_cells $::port_buffer] 0]
    puts [format "input stem of %s: %d buffers (%s) to one %s, setup %.1f ps" [get_full_name $port] [llength $chain] \
      [join $delayed " "] $::port_buffer $setup]
    lappend released {*}$loads
  }
  if {[llength $released]} {
    estimate_parasitics $parasitics
  }
  return $released
}

# Setup and hold at each corner of the loads taken off a stem
proc report_released_loads {loads} {
  foreach pin $loads {
    set line [get_full_name $pin]
    foreach scene [sta::scenes] {
      foreach delay {max min} {
        set path [find_timing_paths -path_delay $delay -through $pin -scenes $scene]
        append line [format " %s %s %.1f" $scene [dict get {max setup min hold} $delay] [get_property $path slack]]
      }
    }
    puts "released load: $line ps"
  }
}

# Delay cells ahead of input pins
# Each pin gets the cells in order, the last one next to the pin, each placed at its load for the legalizer to settle.
proc delay_pins {pins cells prefix} {
  set design_block [ord::get_db_block]
  set lib_cells [get_lib_cells $cells]
  unset_dont_use $lib_cells
  set count 0
  foreach pin [get_pins $pins] {
    # A macro's origin lies at its corner, up to 84 um from a pin on its edge, and a delay cell left there drove that wire
    # at 411 ps of slew and took 230 ps of setup from the group's RAM write data (group-route-7), so it goes to the pin.
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      set location [list $x $y]
    } else {
      set location [[$iterm getInst] getLocation]
    }
    set location [lmap value $location { ord::dbu_to_microns $value }]
    foreach cell $cells {
      while {[$design_block findInst ${prefix}_$count] ne "NULL" || [$design_block findNet ${prefix}_net_$count] ne "NULL"} {
        incr count
      }
      insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
    puts "[get_full_name $pin]: [join $cells { and }] ahead"
  }
  restrict_cells
}

# Hold endpoints under a margin whose setup slack covers a delay cell
proc short_hold_pins {margin setup_needed} {
  set pins {}
  # A new path search frees the paths of the last one, so the hold paths are read out first.
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend ends [get_full_name $pin] [get_property $path slack]
    }
  }
  foreach {name hold} $ends {
    set setup [get_property [find_timing_paths -path_delay max -to [get_pins $name]] slack]
    puts [format "hold %.1f ps, setup %.1f ps at %s" $hold $setup $name]
    if {$setup > $setup_needed} {
      lappend pins $name
    }
  }
  return $pins
}

# Setup repair by threshold swap
# A cell and its SLVT twin have the same footprint and pins, so the swap needs no new wire and the extracted parasitics stay exact. Each round swaps the slowest LVT cell of every path under the margin.
proc fast_vt_swap {margin {rounds 30}} {
  set swapped {}
  for {set round 1} {$round <= $rounds} {incr round} {
    set cells {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 500 -endpoint_path_count 1] {
      set slowest ""
      set worst 0.0
      set previous ""
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
          set inst [get_cells -of_objects $pin]
          set master [get_property $inst ref_name]
          if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} $base]
              && [expr {$arrival - $previous}] > $worst && [get_full_name $inst] ni $cells} {
            set worst [expr {$arrival - $previous}]
            set slowest [get_full_name $inst]
          }
        }
        set previous $arrival
      }
      if {$slowest ne "" && $slowest ni $cells} {
        lappend cells $slowest
      }
    }
    if {![llength $cells]} break
    foreach name $cells {
      set inst [get_cells $name]
      regexp {^(.*)_ASAP7_75t_L$} [get_property $inst ref_name] -> base
      replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      lappend swapped $name
    }
  }
  puts [format "fast_vt_swap: %d cells to SLVT, worst setup %.1f ps" [llength $swapped] [sta::format_time [sta::worst_slack_cmd max] 1]]
  return $swapped
}

# Threshold swaps for slew
# Each pin over its slew limit has the cell that drives its net swapped to SLVT, whose stronger output keeps every wire, so the routed database needs no new route. Returns the cells swapped; pins whose drivers are SLVT already are left to repair_design.
proc slew_vt_swap {{rounds 3}} {
  set swapped {}
  set report [file join $::out_dir slew_vt_swap.txt]
  for {set round 1} {$round <= $rounds} {incr round} {
    report_check_types -max_slew -violators > $report
    set pins {}
    set fh [open $report]
    foreach line [split [read $fh] "\n"] {
      if {[string match "*(VIOLATED)*" $line]} {
        lappend pins [lindex $line 0]
      }
    }
    close $fh
    set cells {}
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
      } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      }
      if {[llength $driver] != 1} continue
      set inst [get_cells -of_objects $driver]
      if {[regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $inst ref_name] -> base] && [get_full_name $inst] ni $cells} {
        lappend cells [get_full_name $inst]
      }
    }
    if {![llength $cells]} break
    # A cell kept from repair (dont_touch, such as the top's bus repeaters) is swapped too, since the swap keeps its place,
    # footprint and wires, and it stays dont_touch.
    foreach name $cells {
      set inst [get_cells $name]
      regexp {^(.*)_ASAP7_75t_[LR]$} [get_property $inst ref_name] -> base
      set db_inst [sta::sta_to_db_inst $inst]
      set kept [$db_inst isDoNotTouch]
      $db_inst setDoNotTouch 0
      replace_cell $inst [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
      $db_inst setDoNotTouch $kept
      lappend swapped $name
    }
  }
  file delete $report
  puts [format "slew_vt_swap: %d cells to SLVT (%s), %d slew violations left" [llength $swapped] [join $swapped " "] [sta::max_slew_violation_count]]
  return $swapped
}

# Delay cells for hold endpoints under a margin, sized by what each one lacks at the fast corner and by the setup slack that it can spare
# HB2 adds about 16 ps at FF and HB4 about 34, and each about 2.6 times as much at SS. An endpoint gets the smallest choice that covers it, or the largest that its setup slack allows.
proc mend_hold_pins {margin} {
  set choices {{HB2xp67 16} {HB4xp67 34} {{HB4xp67 HB4xp67} 68}}
  set pins {}
  foreach pin [short_hold_pins $margin 0] {
    set hold [get_property [find_timing_paths -path_delay min -to [get_pins $pin]] slack]
    set setup [get_property [find_timing_paths -path_delay max -to [get_pins $pin]] slack]
    lappend pins $pin [expr {$::hold_margin - $hold}] $setup
  }
  foreach {pin short setup} $pins {
    set cells {}
    foreach choice $choices {
      lassign $choice choice_cells added
      if {2.6 * $added + $::hold_margin > $setup} {
        break
      }
      set cells $choice_cells
      if {$added >= $short} {
        break
      }
    }
    if {[llength $cells]} {
      delay_pins [list $pin] [lmap cell $cells { string cat $cell _ASAP7_75t_ $::main_vt }] hold_mend
    }
  }
}

# Hold cells that an input stem no longer needs
# Hold repair on estimated parasitics can delay a stem more than the extracted layout needs: on the group, scan_in[0]'s chain of
# three hold cells left 93 ps of hold slack at FF, and its first cell, at the port, drove 12 fF of wire (154 ps slew at SS), so the
# path missed setup by 35 ps at SS. For each input port whose stem misses the setup margin, the stem's hold cells are taken out,
# the slowest first (the one driving the long wire), as long as the worst hold slack through the stem, less each cell's delay on that hold
# path, stays at or above twice the hold margin. Only the names are returned; the caller removes them inside its reroute.
proc hold_stem_trims {setup_margin} {
  set block [ord::get_db_block]
  set trims {}
  foreach port [all_inputs -no_clocks] {
    set net [get_nets -quiet [[[$block findBTerm [get_full_name $port]] getNet] getName]]
    if {![llength $net]} continue
    set chain {}
    while {[llength [set loads [get_pins -quiet -of_objects $net -filter "direction == input"]]] == 1} {
      set cell [get_cells -of_objects $loads]
      if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} break
      lappend chain $cell
      set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    set hold_cells [lmap cell $chain { expr {[string match HB* [get_property $cell ref_name]] ? $cell : [continue]} }]
    if {![llength $hold_cells]} continue
    set first_input [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
    set setup [get_property $first_input slack_max]
    set hold [get_property $first_input slack_min]
    if {$setup eq "INF" || $hold eq "INF" || $setup >= $setup_margin} continue

    # Each hold cell's delay on the worst hold path through it
    set candidates {}
    foreach cell $hold_cells {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set path [find_timing_paths -path_delay min -through $output]
      set arrivals [dict create]
      foreach point [get_property $path points] {
        dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
      }
      if {![dict exists $arrivals [get_full_name $input]] || ![dict exists $arrivals [get_full_name $output]]} {
        error "hold_stem_trims: no hold path through [get_full_name $cell]"
      }
      set delay [expr {[dict get $arrivals [get_full_name $output]] - [dict get $arrivals [get_full_name $input]]}]
      lappend candidates [list [get_full_name $cell] $delay]
    }
    set removed {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate name delay
      if {$hold - $delay >= 2 * $::hold_margin} {
        set hold [expr {$hold - $delay}]
        lappend removed $name
      }
    }
    if {[llength $removed]} {
      puts [format "hold stem of %s: setup %.1f ps, %d of %d hold cells out (%s), hold slack left %.1f ps" \
        [get_full_name $port] $setup [llength $removed] [llength $hold_cells] [join $removed " "] $hold]
      lappend trims {*}$removed
    }
  }
  return $trims
}

# A buffer taken out by hand, its loads moved to its input net
# remove_buffers keeps any buffer on a port's net (RSZ-0097), which is where a stem's first hold cell sits.
proc drop_buffers {names} {
  foreach name $names {
    set cell [get_cells $name]
    set input_net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set output_pin [get_pins -of_objects $cell -filter "direction == output"]
    set output_net [get_nets -of_objects $output_pin]
    set loads [lmap pin [get_pins -of_objects $output_net] { expr {[get_full_name $pin] eq [get_full_name $output_pin] ? [continue] : $pin} }]
    if {[llength [get_ports -quiet -of_objects $output_net]]} {
      error "drop_buffers: $name drives a port"
    }
    foreach pin $loads {
      disconnect_pin $output_net $pin
      connect_pin $input_net $pin
    }
    delete_instance $cell
    delete_net $output_net
  }
}
