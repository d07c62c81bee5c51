# Core clock arrivals at the registers of one partition, at one corner, on its own netlist and parasitics
# Run by tools/check_register_skew.py, which sets SKEW_* in the environment and reads what this writes to SKEW_OUT.
source flow/lib/platform.tcl
suppress_msg 1212

set block $::env(SKEW_BLOCK)
set out $::env(SKEW_OUT)
set kit_corner [dict get $corners $::env(SKEW_CORNER)]

# Liberty of the one corner
# The RVT buffers model only the drivers that the constraints put on the ports.
foreach vt [list $main_vt $fast_vt] {
  foreach lib [corner_libs $vt $kit_corner] {
    read_liberty $lib
  }
}
read_liberty $unpacked_lib_dir/asap7sc7p5t_INVBUF_RVT_${kit_corner}_nldm_220122.lib
foreach name $macro_names {
  read_liberty [macro_lib $name]
}

# Netlist and parasitics
read_verilog $::env(SKEW_NETLIST)
link_design $block
read_spef $::env(SKEW_SPEF)

# Functional constraints, as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

set report [open $out/report.txt w]

# Drivers without parasitics
# A driver that reaches no load, such as a tree's dummy load or an unused macro output, has nothing to time and is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {![llength $nets]} {
      set nets [get_nets -quiet $name]
    }
    set loaded [expr {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction != output"]]}]
    if {$kind eq "unannotated" && !$loaded} continue
    puts $report "$kind $name"
  }
}

# Core clock arrival at every register and macro clock pin
# The late and early arrivals carry the constraints' derates. Macro clock pins are marked, because they are tapped ahead of the registers.
set macro_instances {}
foreach name $macro_names {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    dict set macro_instances [get_full_name $cell] 1
  }
}
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tlevel\tkind\tlate_ps\tearly_ps"
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[dict exists $macro_instances [string range $name 0 [string last / $name]-1]] ? "macro" : "register"}]
  puts $arrivals [format "%s\t%s\t%s\t%.1f\t%.1f" $name $block $kind \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr count
}
close $arrivals
puts $report "clock pins $count"
close $report
