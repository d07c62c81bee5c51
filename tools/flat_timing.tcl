# Flat timing of the top with every partition copy in place, one corner per session
# Run by tools/flat_timing.py, which sets FLAT_* in the environment and reads what this writes to FLAT_OUT.
source flow/lib/platform.tcl
suppress_msg 1212

set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set kit_corner [dict get $corners $corner]
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partitions $::env(FLAT_PARTITIONS)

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

# Netlists
read_verilog $top_netlist
foreach {name netlist spef} $partitions {
  read_verilog $netlist
}
link_design enping_top

# Parasitics, each partition copy from its level's own extraction
set copies {}
read_spef $top_spef
foreach {name netlist spef} $partitions {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne $name} continue
    set copy [get_full_name $cell]
    read_spef -path $copy $spef
    lappend copies $copy
  }
}

# Constraints
# The port budgets count from the register nearest the mean clock arrival, which here is the mean over every register of the chip
# and not over the top's own, as at the top's sign-off. Paths at the chip's ports are judged from that slightly different reference.
# The macros have a typical view alone, so their cells get the same 10% derate as in the partitions' own constraints.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set macro_cells [get_lib_cells -quiet [lmap name $macro_names { string cat */ $name }]]
if {[llength $macro_cells]} {
  set_timing_derate -early -cell_delay 0.90 $macro_cells
  set_timing_derate -late -cell_delay 1.10 $macro_cells
}

set report [open $out/report.txt w]
proc section {title} {
  puts $::report "### $title"
  flush $::report
}

section "copies"
foreach copy $copies {
  puts $report "$copy [get_property [get_cells $copy] ref_name]"
}

# Drivers without parasitics
# A driver that reaches no load, such as a tree's dummy load or an unused macro output, has nothing to time and is listed apart.
proc has_loads {name} {
  set nets [get_nets -quiet -of_objects [get_pins -quiet $name]]
  return [expr {[llength $nets] && [llength [get_pins -quiet -of_objects $nets -filter "direction != output"]]}]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set kind ""
set listed [dict create unannotated {} partial {} unloaded {}]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    dict lappend listed [expr {$kind eq "unannotated" && ![has_loads $name] ? "unloaded" : $kind}] $name
  }
}
foreach {kind title} {unannotated "drivers without parasitics" partial "drivers with parasitics on part of their net"
                      unloaded "drivers without parasitics or loads"} {
  section $title
  puts $report "[llength [dict get $listed $kind]] drivers"
  foreach name [dict get $listed $kind] {
    puts $report " $name"
  }
}

# Slack over the whole chip
foreach {label side} {setup max hold min} {
  section "$label slack"
  close $report
  report_worst_slack -$side -digits 1 >> $out/report.txt
  report_wns -$side -digits 1 >> $out/report.txt
  report_tns -$side -digits 1 >> $out/report.txt
  report_checks -path_delay $side -format end -group_path_count 1 -digits 1 -no_line_splits >> $out/report.txt
  # The worst path in full, so that its start can be read
  report_checks -path_delay $side -format full_clock -digits 1 -no_line_splits >> $out/report.txt
  set report [open $out/report.txt a]
}

# Paths between partition copies, and from the top's own registers into each copy
# Two -through lists on one net find nothing, so a path is taken from the registers of one level through the input pins of a copy.
proc level_of {name} {
  foreach copy $::copies {
    if {[string first $copy/ $name] == 0} { return $copy }
  }
  return top
}
set launch {}
foreach pin [all_registers -clock_pins] {
  dict lappend launch [level_of [get_full_name $pin]] $pin
}

foreach {label side} {setup max hold min} {
  foreach to $copies {
    foreach from [concat top $copies] {
      if {$from eq $to || ![dict exists $launch $from]} continue
      set title [expr {$from eq "top" ? "the top's registers" : $from}]
      section "$label path from $title to $to"
      close $report
      report_checks -path_delay $side -from [dict get $launch $from] \
        -through [get_pins -quiet $to/* -filter "direction == input"] -format full_clock -digits 1 -no_line_splits >> $out/report.txt
      set report [open $out/report.txt a]
    }
  }
}

# Core clock arrival at every register clock pin
# The arrivals are the late and early ones with the derates applied. Macro clock pins are marked, because the plan taps them early.
section "clock arrivals"
set arrivals [open $out/clock_arrivals.tsv w]
puts $arrivals "pin\tlevel\tkind\tlate_ps\tearly_ps"
set macro_instances {}
foreach name $macro_names {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $name" *] {
    dict set macro_instances [get_full_name $cell] 1
  }
}
set count 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set name [get_full_name $pin]
  set level [level_of $name]
  set kind [expr {[dict exists $macro_instances [string range $name 0 [string last / $name]-1]] ? "macro" : "register"}]
  puts $arrivals [format "%s\t%s\t%s\t%.1f\t%.1f" $name $level $kind \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  incr count
}
close $arrivals
puts $report "$count clock pins in clock_arrivals.tsv"
section "end"
close $report
