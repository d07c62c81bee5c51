# SRAM clock taps
# Each macro clock pin gets a buffer beside it whose input sits on the register tree at the point that reaches the pin the wanted lead ahead of the registers that drive the macro.

proc pin_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# Nets of the free-running tree, from the clock port through buffers and inverters, with no clock gate on the way
proc tree_nets {port} {
  set found {}
  set waiting [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV)} $master]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend waiting [$output getNet]
      }
    }
  }
  return $found
}

# Mean clock arrival of the registers whose outputs reach the macro's inputs
proc driving_arrival {inst} {
  set inputs [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set clock_pins [get_pins -quiet [all_fanin -to $inputs -startpoints_only -flat]]
  set arrivals {}
  foreach pin $clock_pins {
    if {![get_property $pin is_clock]} continue
    lappend arrivals [pin_arrival $pin]
  }
  if {![llength $arrivals]} {
    error "no register drives [$inst getName]"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc tap_macro_clocks {iterms lead} {
  set design_block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tap_buffer]
  set report {}
  set index 0
  foreach entry $iterms {
    lassign $entry iterm port
    set inst [$iterm getInst]
    set pin_name [$inst getName]/[[$iterm getMTerm] getName]
    set target [expr {[driving_arrival $inst] - $lead}]
    lassign [$iterm getAvgXY] found x y

    # Tap buffer beside the pin, driving it alone
    set buffer [odb::dbInst_create $design_block $master macro_tap_[incr index]]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set tap_net [odb::dbNet_create $design_block macro_tap_net_$index]
    $tap_net setSigType CLOCK
    $iterm connect $tap_net
    [$buffer findITerm Y] connect $tap_net
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$design_block findNet $supply]
    }

    # Candidate points on the tree, nearest in estimated arrival first
    # The estimate adds the Elmore delay of an M5 wire from the driver to the pin (1.6e-3 ps per um squared) and 20 ps for the tap buffer.
    set ranked {}
    foreach net [tree_nets $port] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set driver_pin [get_ports [$bterm getName]]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        lassign [$driver getAvgXY] found driver_x driver_y
      }
      set length [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      set estimate [expr {[pin_arrival $driver_pin] + 1.6e-3 * $length * $length + 20.0}]
      lappend ranked [list [expr {abs($estimate - $target)}] [$net getName]]
    }

    # The three best candidates are tried, and the one that lands nearest the target is kept.
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 2] {
      set net [$design_block findNet [lindex $candidate 1]]
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [pin_arrival [get_pins $pin_name]]
      set error [expr {abs($arrival - $target)}]
      if {![llength $best] || $error < [lindex $best 0]} {
        set best [list $error [$net getName] $arrival]
      }
    }
    lassign $best error net_name arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$design_block findNet $net_name]
    lappend report [format "%-50s registers %6.1f ps, pin %6.1f ps, lead %5.1f ps, from %s" \
      $pin_name [expr {$target + $lead}] $arrival [expr {$target + $lead - $arrival}] $net_name]
  }
  estimate_parasitics -placement
  set handle [open $::out_dir/macro_taps.txt w]
  puts $handle [join $report \n]
  close $handle
  puts [join $report \n]
}
