source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# start database and the new cones
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(ECO_CONE)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set earlier [instance_names]

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"}
}

proc diode {inst} {
  expr {[[$inst getMaster] getName] eq $::env(ANTENNA_CELL)}
}

proc connect {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# changed registers leave their old cones
set old_nets {}
foreach entry $eco_registers {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    fail "no register [lindex $entry 0] in $::env(ECO_START)"
  }
  set pin [$inst findITerm D]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "register [lindex $entry 0] has no connected D pin"
  }
  lappend old_nets [[$pin getNet] getName]
  $pin disconnect
}

# dead gates
# A net that drives no cell input and no port is dead, and so is the
# combinational cell that drives only dead nets. Diodes on a dead net go
# with it. The sweep starts from the old D nets and follows the cones back.
set removed {}
set work $old_nets
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getBTerms] ne "" || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {![diode [$iterm getInst]]} {
      incr loads
    }
  }
  if {$loads} {
    continue
  }
  if {$driver ne "" && ![sequential $driver]} {
    set live 0
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend work [$input getName]
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  } elseif {$driver ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[diode $inst]} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# nets that the database has
set nets {}
foreach leaf $eco_leaves {
  lassign $leaf name kind owner pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $owner]
    if {$bterm eq "NULL"} {
      fail "no port $owner"
    }
    dict set nets $name [$bterm getNet]
    continue
  }
  set inst [$block findInst $owner]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    fail "no pin $owner/$pin for net $name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    connect $iterm [odb::dbNet_create $block $prefix$name]
  }
  dict set nets $name [$iterm getNet]
}

# new gates and their nets
set added {}
foreach gate $eco_gates {
  lassign $gate name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  if {$inst eq "NULL"} {
    fail "cannot create $prefix$name"
  }
  lappend added $inst
  foreach {pin name} $pins {
    if {![dict exists $nets $name]} {
      dict set nets $name [odb::dbNet_create $block $prefix$name]
    }
    connect [$inst findITerm $pin] [dict get $nets $name]
  }
}
foreach entry $eco_registers {
  lassign $entry register name
  connect [[$block findInst $register] findITerm D] [dict get $nets $name]
}
global_connect

# first places
# Each new cell starts at the mean of the cells it shares a net with, the
# placed ones first, and the legalizer then finds it free sites nearby.
set placed {}
foreach pass {1 2 3 4} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ([lsearch -exact $added $neighbour] >= 0 && ![dict exists $placed $neighbour])} {
          continue
        }
        set box [$neighbour getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  fail "[expr {[llength $added] - [dict size $placed]}] new cells share no net with a placed cell"
}
join_regions $earlier

# free sites
set fill [legalize_new_cells $added]
check_placement -verbose

# The nets that gained or lost pins are routed anew.
set rerouted 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
set out [open $::env(RESULTS_DIR)/eco_changes.txt w]
puts $out "added [llength $added]"
foreach inst $added {
  puts $out "  [$inst getName] [[$inst getMaster] getName]"
}
puts $out "nets with wires removed $rerouted"
puts $out "removed [llength $removed]"
foreach name $removed {
  puts $out "  $name"
}
puts $out "fill removed [llength $fill]"
foreach name $fill {
  puts $out "  $name"
}
close $out
puts "eco: [llength $added] cells added, [llength $removed] removed (dead gates and their diodes), [llength $fill] fill cells removed under new cells, $rerouted nets to route anew"

write_db $::env(RESULTS_DIR)/eco_netlist.odb
write_def $::env(RESULTS_DIR)/eco_netlist.def
