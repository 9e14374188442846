# spare cells
# Clusters of spare gates and flops are put on a grid over the core after
# global placement, so that a later fix can be made on metal masks alone.
# A grid cell gets a cluster at the mean place of its own standard cells,
# and none if it holds fewer than SPARE_LEAST_CELLS of them. Every spare
# input is held by a tie cell of the cluster, outputs stay open, and the
# gates are dont_touch. The flops join the free clock as plain sinks; their
# dont_touch is set once the tree is built (flow/cts.tcl), because the tree
# builder stops on a dont_touch sink.

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) spare_columns spare_rows
set spare_least $::env(SPARE_LEAST_CELLS)
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
if {$tie_master eq "NULL"} {
  fail "no tie cell $::env(SPARE_TIE_CELL)"
}

# standard cells by grid cell
set cell_width [expr {double([$core dx]) / $spare_columns}]
set cell_height [expr {double([$core dy]) / $spare_rows}]
set members {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {min($spare_columns - 1, max(0, int(($x - [$core xMin]) / $cell_width)))}]
  set row [expr {min($spare_rows - 1, max(0, int(($y - [$core yMin]) / $cell_height)))}]
  dict lappend members "$column $row" [list $x $y]
}

# cluster places
set places {}
foreach key [lsort -dictionary [dict keys $members]] {
  set cells [dict get $members $key]
  if {[llength $cells] < $spare_least} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  lassign $key column row
  dict set places [format "spare_%d_%d" $column $row] \
    [list [expr {round($sum_x / [llength $cells])}] [expr {round($sum_y / [llength $cells])}] [llength $cells]]
}
if {![dict size $places]} {
  fail "no spare cluster placed"
}

# clocks of the spare flops
# Flops take the first clock port. Each further clock gives its flops to the
# cluster nearest the mean place of the registers that it drives straight,
# so that a fix in that domain finds spare flops too.
set clock_of {}
foreach port $::env(SPARE_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set net [$bterm getNet]
  if {![dict size $clock_of]} {
    foreach prefix [dict keys $places] {
      dict set clock_of $prefix $net
    }
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GATE] eq "NULL" && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    fail "no register on clock port $port"
  }
  set least inf
  dict for {prefix place} $places {
    lassign $place x y
    set distance [expr {abs($x - $sum_x / $count) + abs($y - $sum_y / $count)}]
    if {$distance < $least} {
      set least $distance
      set nearest $prefix
    }
  }
  dict set clock_of $nearest $net
}

# clusters
set clusters 0
set spares 0
set ties 0
dict for {prefix place} $places {
  lassign $place x y count
  set clock_net [dict get $clock_of $prefix]

  # gates and flops
  set inputs {}
  set gates {}
  foreach {master_name number} $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no spare master $master_name"
    }
    set kind [string map {sg13g2_ ""} $master_name]
    for {set index 0} {$index < $number} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr spares
      set flop [expr {[$inst findITerm CLK] ne "NULL"}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$flop && [$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          lappend inputs $iterm
        }
      }
      if {!$flop} {
        lappend gates $inst
      }
    }
  }

  # tie cells, each holding at most SPARE_TIE_FANOUT inputs
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_tie_$tie_index]
    foreach iterm [$tie getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    incr ties
    incr tie_index
  }
  foreach inst $gates {
    $inst setDoNotTouch 1
  }
  incr clusters
  puts [format "spare cluster %s: %d cells of its grid cell, at (%.1f, %.1f), flops on %s" \
    $prefix $count [um $x] [um $y] [$clock_net getName]]
}
puts "spare cells: $clusters clusters, $spares gates and flops, $ties tie cells"
