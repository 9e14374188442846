# New cells find free sites with every other cell locked. The fill is taken
# out first, and the fill that does not overlap a new cell is put back under
# its own name, so that only the fill under new cells changes. The gaps left
# beside the new cells get new fill. Returns the names of the fill removed.
proc legalize_new_cells {added} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set new_cells {}
  foreach inst $added {
    dict set new_cells [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst [$inst getLocation]
    }
  }
  detailed_placement
  set moved 0
  foreach {inst location} $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved} {
    fail "$moved unchanged cells moved in legalization"
  }

  set boxes {}
  foreach inst $added {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set removed {}
  foreach entry $fill {
    lassign $entry name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set free 1
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x < $bx1 && $bx0 < $x1 && $y < $by1 && $by0 < $y1} {
        set free 0
        break
      }
    }
    if {$free} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    } else {
      lappend removed $name
    }
  }
  filler_placement -prefix $::env(ECO_PREFIX)fill_ $::env(FILL_CELLS)
  global_connect
  return $removed
}

# Global route for the guides of the new and rerouted nets, then detailed
# route. The other nets keep their detailed wires, which the router loads as
# they are and moves only to make way.
proc route_changes {name} {
  set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  lassign [route_globally] overflow short
  if {$short != 0 || $overflow > $::env(GRT_OVERFLOW_LIMIT)} {
    fail "global route left an overflow of $overflow tracks, $short gcell edges short of tracks"
  }

  detailed_route \
    -bottom_routing_layer $::env(DETAIL_MIN_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt \
    -verbose 1
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.rpt]
  puts "$name: $antennas antenna violations"
  global_connect
  check_supplies
  check_placement -verbose
}
