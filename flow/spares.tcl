# spare cells
# Clusters of spare gates and flops are put on a grid over the core after
# global placement, so that a later fix can be made on metal masks alone.
# A grid cell gets a cluster at the mean place of its own standard cells,
# and none if it holds fewer than SPARE_LEAST_CELLS of them. Every spare
# input is held by a tie cell of the cluster: the first SPARE_TIE_FANOUT
# gate inputs by the cluster's spare constant 1, so that it has an output
# net, and the rest by tie cells low. Outputs stay open, and the gates are
# dont_touch. The flops take the reset of their domain, with D tied low. On
# the first clock they sit behind the cluster's spare clock gate
# (SPARE_CLOCK_GATE), whose enable is the Q of flop 0: that flop resets to 0
# and is clocked only through the gate, so the gate stays shut after reset
# and the flops take no clock power, while timing still sees a clocked
# branch. An ECO opens the gate by moving its enable to the constant 1. The
# gate's test enable is scan_en, as on every other gate. Flops on a further
# clock join it as plain sinks. The flops' and the gate's dont_touch is set
# once the tree is built (flow/cts.tcl), because the tree builder stops on a
# dont_touch sink (doc/floorplan.rst, section Spare cells).

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $::env(SPARE_GRID) spare_columns spare_rows
set spare_least $::env(SPARE_LEAST_CELLS)
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
if {$tie_master eq "NULL"} {
  fail "no tie cell $::env(SPARE_TIE_CELL)"
}
set gate_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  fail "no clock gate $::env(SPARE_CLOCK_GATE)"
}
set scan_enable_port [$block findBTerm $::env(SPARE_SCAN_ENABLE)]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  fail "no scan enable port $::env(SPARE_SCAN_ENABLE)"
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

# clocks and resets of the spare flops
# Flops take the first clock port. Each further clock takes the last flop
# of the cluster nearest the mean place of the registers that it drives
# straight, so that a fix in that domain finds a spare flop too. A flop's
# reset is that of the nearest register on its clock, joined before repair
# buffers the reset nets, so that an ECO never adds a load to a reset leaf.
proc driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set domain {}
foreach port $::env(SPARE_CLOCKS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
  }
  set registers {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set reset [$inst findITerm RESET_B]
    if {[[$iterm getMTerm] getName] ne "CLK" || $reset eq "NULL" || [$reset getNet] eq "NULL"} {
      continue
    }
    if {![driven_by_tie [$reset getNet]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $x $y [$reset getNet]]
    }
  }
  if {![llength $registers]} {
    fail "no register with a reset on clock port $port"
  }
  dict set domain $port [list [$bterm getNet] $registers]
}

proc nearest_reset {x y registers} {
  set least inf
  foreach entry $registers {
    lassign $entry register_x register_y net
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $net
    }
  }
  return $nearest
}

set last_clock {}
foreach port [lrange $::env(SPARE_CLOCKS) 1 end] {
  set registers [lindex [dict get $domain $port] 1]
  set mean_x [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 0}]] / double([llength $registers])}]
  set mean_y [expr {[tcl::mathop::+ {*}[lmap entry $registers {lindex $entry 1}]] / double([llength $registers])}]
  set least inf
  dict for {prefix place} $places {
    lassign $place x y
    set distance [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $prefix
    }
  }
  dict set last_clock $nearest $port
}

# clusters
set clusters 0
set spares 0
set ties 0
dict for {prefix place} $places {
  lassign $place x y count
  set flops {}

  # gates and flops
  set inputs {}
  set high_inputs {}
  set gates {}
  set constant {}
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
        if {$flop} {
          if {[$mterm getName] eq "D"} {
            lappend inputs $iterm
          }
        } elseif {[llength $high_inputs] < $tie_fanout} {
          lappend high_inputs $iterm
        } else {
          lappend inputs $iterm
        }
      }
      if {$flop} {
        lappend flops $inst
      } else {
        lappend gates $inst
      }
      if {[$inst findITerm L_HI] ne "NULL"} {
        set constant $inst
      }
    }
  }

  # flop clocks and resets
  set ports {}
  foreach flop $flops {
    lappend ports [lindex $::env(SPARE_CLOCKS) 0]
  }
  if {[dict exists $last_clock $prefix] && [llength $flops]} {
    lset ports end [dict get $last_clock $prefix]
  }
  # the spare clock gate on the first clock, shut by flop 0
  set gate [odb::dbInst_create $block $gate_master ${prefix}_[string map {sg13g2_ ""} [$gate_master getName]]_0]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr spares
  set first_clock [lindex [dict get $domain [lindex $::env(SPARE_CLOCKS) 0]] 0]
  [$gate findITerm CLK] connect $first_clock
  [$gate findITerm SCE] connect [$scan_enable_port getNet]
  set gated [odb::dbNet_create $block ${prefix}_gclk]
  [$gate findITerm GCLK] connect $gated
  foreach flop $flops port $ports {
    lassign [dict get $domain $port] clock_net registers
    if {$clock_net eq $first_clock} {
      [$flop findITerm CLK] connect $gated
    } else {
      [$flop findITerm CLK] connect $clock_net
    }
    [$flop findITerm RESET_B] connect [nearest_reset $x $y $registers]
  }
  set holder [lindex $flops 0]
  if {$holder eq "" || [[$holder findITerm CLK] getNet] ne $gated} {
    fail "$prefix: no flop on the first clock to hold the spare clock gate shut"
  }
  set hold [odb::dbNet_create $block ${prefix}_gate_hold]
  [$holder findITerm Q] connect $hold
  [$gate findITerm GATE] connect $hold
  $hold setDoNotTouch 1

  # the spare constant 1 holds the first gate inputs
  if {$constant eq ""} {
    fail "$prefix: no spare constant 1"
  }
  set net [odb::dbNet_create $block ${prefix}_high_0]
  [$constant findITerm L_HI] connect $net
  foreach iterm $high_inputs {
    $iterm connect $net
  }
  $net setDoNotTouch 1

  # tie cells, each holding at most SPARE_TIE_FANOUT inputs
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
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
    $prefix $count [um $x] [um $y] [join $ports " and "]]
}
puts "spare cells: $clusters clusters, $spares gates and flops, $ties tie cells"
