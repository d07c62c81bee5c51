# Hold repair
# The kit's HB hold buffers fall under the fractional sizes that the flow keeps out, and are freed for hold repair alone, where one can stand for a chain of plain buffers.
# A hold buffer is taken back only when it lowers the design's worst setup slack, so setup from the open-budget ports, which is the worst, is set aside during the repair. Otherwise a buffer could take any other path down to that slack (in0_eop to -43.5 ps in the packer).
proc hold_repair {stage} {
  set hold_cells [get_lib_cells HB*_ASAP7_75t_$::main_vt]
  unset_dont_use $hold_cells
  set open_ports [get_ports -quiet [expr {[info exists ::open_budget_ports] ? $::open_budget_ports : {}}]]
  if {[llength $open_ports]} {
    set_false_path -setup -from $open_ports
  }
  set cells_before [llength [get_cells *]]
  repair_timing -hold -hold_margin $::hold_margin -max_utilization $::max_utilization -max_buffer_percent 25
  puts "$stage: [expr {[llength [get_cells *]] - $cells_before}] hold buffers"
  if {[llength $open_ports]} {
    unset_path_exceptions -setup -from $open_ports
  }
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
