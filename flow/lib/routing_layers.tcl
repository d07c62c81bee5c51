# Routing layers and global-route capacity
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# A block's own adjustments of single layers, as a dictionary of layer and adjustment
if {[info exists layer_adjustments]} {
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# A block's own regions of lower capacity, as a list of {x0 y0 x1 y1 adjustment first_layer last_layer} in um, so that the global route leads wires round a spot that the detailed route cannot finish. The pin layer stays out: where the grid's straps leave a gcell no capacity, a region adjustment underflows (GRT-0113) and gives it the most.
if {[info exists route_relief_regions]} {
  foreach region $route_relief_regions {
    lassign $region x0 y0 x1 y1 adjustment first_layer last_layer
    set first_level [[[ord::get_db_tech] findLayer $first_layer] getRoutingLevel]
    set last_level [[[ord::get_db_tech] findLayer $last_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level >= $first_level && $level <= $last_level} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer [$layer getName] -adjustment $adjustment
      }
    }
    # Clock nets driven from inside the region lose the tree's non-default rule (double spacing), which the global route
    # otherwise gives up one net at a time after 50 rounds of overflow each.
    set plain {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] x y
      if {$x >= [ord::microns_to_dbu $x0] && $x <= [ord::microns_to_dbu $x1] && $y >= [ord::microns_to_dbu $y0] && $y <= [ord::microns_to_dbu $y1]} {
        $net setNonDefaultRule NULL
        lappend plain [$net getName]
      }
    }
    puts "route relief: {$x0 $y0 $x1 $y1} at $adjustment on $first_layer to $last_layer, [llength $plain] clock nets without their non-default rule"
  }
}
