# The flow's own checks, each held to one damaged copy of a placed block, where it must stop the stage
source flow/lib/common.tcl
source flow/lib/checks.tcl
load_design 3_place

set failures 0
proc expect {what outcome script} {
  set failed [catch {uplevel 1 $script} message]
  set wanted [expr {$outcome eq "fails"}]
  if {$failed == $wanted} {
    puts "PASS $what [expr {$failed ? "stops: $message" : "passes"}]"
  } else {
    puts "FAIL $what [expr {$failed ? "stops: $message" : "passes"}]"
    incr ::failures
  }
}

# Constraint that matches nothing
# One port name in a list of good ones is misspelt, so the list as a whole still matches.
set bad_sdc $out_dir/checks_fail.sdc
set handle [open $bad_sdc w]
puts $handle "set_false_path -from \[get_ports {rst_n no_such_port}\]"
close $handle
expect "misspelt port in a list" fails { read_constraints func $bad_sdc }

read_constraints func
expect "clean constraints" passes { check_constraints }

# Endpoint with its hold check alone, from a start that the setup does not name
set output [lindex [get_ports {out_data*}] 0]
set_false_path -setup -to $output
expect "output with its setup taken off" fails { check_constraints }

# Unconstrained endpoint
unset_output_delay -clock clk $output
expect "output without a delay" fails { check_constraints }

# Illegal macros
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set first [lindex $macros 0]
set second [lindex $macros 1]
lassign [$first getLocation] x y
proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
expect "clean macros" passes { check_macros }
move_macro $first {*}[$second getLocation]
expect "macro on another" fails { check_macros }
move_macro $first [expr {[[$block getDieArea] xMax] - 1000}] $y
expect "macro across the core edge" fails { check_macros }
move_macro $first $x $y
$first setPlacementStatus PLACED
expect "macro not fixed" fails { check_macros }
$first setPlacementStatus FIRM

# Unconnected supply
expect "clean supplies" passes { check_supplies }
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [string match DFF* [[$inst getMaster] getName]]} break
}
set iterm [$inst findITerm VDD]
set net [$iterm getNet]
$iterm disconnect
expect "flop without VDD" fails { check_supplies }
$iterm connect $net

# Open-budget ports set aside for hold repair
# The constraints' own setup false path from a port must outlive the repair's exception on a list of ports that includes it, and the repair's must go. An unset by -from alone takes the constraints' with it.
source flow/lib/repair.tcl
set kept [get_ports {wrk_data[1]}]
set open [get_ports {wrk_data[1] wrk_data[2]}]
proc setup_timed {port} { expr {[llength [find_timing_paths -from $port -path_delay max]] > 0} }
set_false_path -setup -from $kept
expect "false path of the constraints" passes { if {[setup_timed $kept]} { error "setup timed from wrk_data\[1\]" } }
set_aside_open_ports $open
restore_open_ports $open
expect "false path of the constraints after the repair" passes { if {[setup_timed $kept]} { error "setup timed from wrk_data\[1\]" } }
expect "repair's exception taken off" passes { if {![setup_timed [get_ports {wrk_data[2]}]]} { error "no setup from wrk_data\[2\]" } }
set_aside_open_ports $open
unset_path_exceptions -setup -from $open
expect "false path of the constraints after an unset by -from alone" fails { if {[setup_timed $kept]} { error "setup timed from wrk_data\[1\]" } }
unset_path_exceptions -setup -from $open -to [all_clocks]

# Detailed routing gate
# The placed group now meets its period, so the damaged copy gets one link data input arriving 1,200 ps after the clock edge, later than the 889 ps period. The gate must refuse it, and must let it pass with a limit as wide as that.
source flow/lib/route_gate.tcl
estimate_parasitics -placement
expect "routing gate at 20 ps, clean" passes { check_route_ready 20 {} }
set_input_delay 1200 -clock [get_clocks clk] [get_ports {wrk_data[0]}]
expect "routing gate at 20 ps, late input" fails { check_route_ready 20 {} }
expect "routing gate at 10 ns" passes { check_route_ready 10000 {} }

# Input slew limits of a partition's view
# A view with one data input and one clock input gets the limit on the data input alone; a view with outputs only stops.
source flow/lib/view_limits.tcl
set view $out_dir/checks_fail_view.lib
proc write_view {path pins} {
  set handle [open $path w]
  puts $handle "library (v) {\n  time_unit : \"1ps\";\n  cell (v) {"
  foreach {name direction clock} $pins {
    puts $handle "    pin(\"$name\") {\n      direction : $direction;[expr {$clock ? "\n      clock : true;" : ""}]\n      capacitance : 1.0;\n    }"
  }
  puts $handle "  }\n}"
  close $handle
}
write_view $view {d input 0 clk input 1 q output 0}
expect "view with a data input" passes {
  if {[limit_input_transition $view 80] != 1} {
    error "limited [limit_input_transition $view 80] pins, not 1"
  }
}
set handle [open $view]
set text [read $handle]
close $handle
expect "limit on the data input only" passes {
  if {[regexp -all {max_transition : 80;} $text] != 1 || ![regexp {pin\("d"\) \{\n\s*direction : input;\n\s*max_transition : 80;} $text]} {
    error "limit not where it belongs:\n$text"
  }
}
write_view $view {clk input 1 q output 0}
expect "view with no data input" fails { limit_input_transition $view 80 }

if {$failures} {
  error "$failures checks did not behave"
}
puts "every flow check stops on its damaged case"
