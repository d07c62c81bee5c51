# Scan flop swap on the synthesized netlist
source flow/lib/common.tcl
load_views
read_verilog $out_dir/1_synth.v
link_design $block

set db [ord::get_db]
set design_block [ord::get_db_block]
set scan_enable [[$design_block findBTerm scan_en] getNet]

# Each plain flop is replaced by the scan flop of the same drive, under the same name.
# The first stages of synchronizers stay plain, because a chain through them would give the synchronizer a second load.
set swapped 0
set kept {}
foreach inst [$design_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> base vt]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster [dict get $scan_masters $base]_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $design_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $kept] kept plain"
set handle [open $out_dir/scan_plain.txt w]
puts $handle [join [lsort $kept] \n]
close $handle

save_design 2_1_scan
