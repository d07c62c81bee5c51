# Views of the finished partition for the level above
# With VIEW_CORNER unset this writes the abstract and the netlist. With it set it writes that corner's parasitics and Liberty in a session that loads that corner alone, because with several corners loaded every view gets the slow clock-to-output.
source flow/lib/common.tcl

if {![info exists ::env(VIEW_CORNER)]} {
  # An earlier stage (VIEW_STAGE) gives the same abstract, since the pins and supply straps are fixed at the floorplan, so the top can plan on it before the block is finished.
  load_design [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
  write_abstract_lef -bloat_occupied_layers $out_dir/$block.lef

  # Pin-layer bands
  # Global routing kept the pin layer free along the north and south edges but for the pins (keep_pin_edges_open), so the abstract leaves those bands open to the level above. A wire of the block's own that still lies in a band outside its pin is written as an obstruction.
  set db_block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $pin_layer]
  set die [$db_block getDieArea]
  set band [ord::microns_to_dbu $pin_edge_band]
  set in_band {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$db_block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
      continue
    }
    set pin_boxes [concat {*}[lmap bterm [$net getBTerms] { concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }] }]]

    # Wire segments, and the pin-layer boxes of vias at their places
    set boxes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $layer} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        lassign [$shape getViaXY] via_x via_y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          }
        }
      }
    }

    foreach edges $boxes {
      lassign $edges x_low y_low x_high y_high
      if {$y_low >= [$die yMin] + $band && $y_high <= [$die yMax] - $band} {
        continue
      }
      set inside 0
      foreach box $pin_boxes {
        if {[$box getTechLayer] eq $layer && $x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend in_band $edges
      }
    }
  }
  set to_microns {apply {{value} { format %.3f [ord::dbu_to_microns $value] }}}
  set handle [open $out_dir/$block.lef]
  set text [read $handle]
  close $handle
  set obstructions [string first "\n  OBS\n" $text]
  if {$obstructions < 0 || ![regexp -indices -start $obstructions "    LAYER $pin_layer ;\n +RECT +(\\S+) (\\S+) (\\S+) (\\S+) ;\n( +RECT)?" $text whole x_low y_low x_high y_high more]
      || [lindex $more 0] >= 0} {
    error "views: the abstract has no single obstruction box on $pin_layer to open"
  }
  lassign [lmap range [list $x_low $y_low $x_high $y_high] { ord::microns_to_dbu [string range $text {*}$range] }] x_low y_low x_high y_high
  set y_low [expr {max($y_low, [$die yMin] + $band)}]
  set y_high [expr {min($y_high, [$die yMax] - $band)}]
  set open "    LAYER $pin_layer ;\n"
  foreach edges [concat [list [list $x_low $y_low $x_high $y_high]] $in_band] {
    append open "     RECT  [join [lmap value $edges { {*}$to_microns $value }]] ;\n"
  }
  set handle [open $out_dir/$block.lef w]
  puts -nonewline $handle [string replace $text {*}$whole $open]
  close $handle
  puts "views: $pin_layer open within $pin_edge_band um of the north and south edges, [llength $in_band] wire shapes of the block's own kept there as obstructions"
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/$block.v
  exit
}

set corner $::env(VIEW_CORNER)
set corners [list $corner [dict get $view_corners $corner]]
load_design 6_final

# The driving cell is left out, because write_timing_model would count it into every arc.
set handle [open constraints/$block.func.sdc]
set lines [lsearch -all -inline -not -regexp [split [read $handle] \n] {^\s*set_driving_cell}]
close $handle
set sdc $out_dir/$block.views.sdc
set handle [open $sdc w]
puts $handle [join $lines \n]
close $handle
set ::clock_tree_built 1
read_constraints func $sdc
read_extracted ${block}_$corner

write_timing_model -library_name ${block}_$corner -cell_name $block $out_dir/${block}_$corner.lib

# Input slew budget
# The model's arcs are taken with ideal input edges, since the driving cell is left out, so a slow edge at a pin would make the
# block's first stage slower than its view says: the top drove group 3's scan_in[1] at 564 ps over 450 um from one buffer and
# the view checked nothing there (top-route-2, final). Every data input gets max_transition, which the level above repairs to and
# which sign-off checks there. Clock pins are left to the level above's clock tree.
source flow/lib/view_limits.tcl
if {![info exists view_input_transition]} {
  set view_input_transition 80
}
set limited [limit_input_transition $out_dir/${block}_$corner.lib $view_input_transition]
puts "views: max_transition $view_input_transition ps on $limited input pins and buses of $out_dir/${block}_$corner.lib"
