source [file join [file dirname [info script]] common.tcl]

# start database and the patch's spare connections
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in $::env(ECO_START)"
  }
  return $inst
}

proc find_or_create_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Spares, tie cells and tie nets are dont_touch, which bars new
# connections, so the mark comes off for the edit and goes back after it.
set changed {}
set lost {}
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::changed [$old getName] 1
    dict set ::lost [$old getName] 1
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
  }
  set net_kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_kept
  $inst setDoNotTouch $kept
  dict set ::changed [$net getName] 1
}

# constants 1 from the clusters' spare tie cells
foreach entry $eco_constants {
  lassign $entry name net_name
  set tie [find_inst $name]
  set output [$tie findITerm L_HI]
  if {$output eq "NULL"} {
    fail "$name has no L_HI pin"
  }
  reconnect $output [find_or_create_net $net_name]
}

# spare pins
set spares_used {}
foreach entry $eco_connections {
  lassign $entry name pin net_name
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "$name has no pin $pin"
  }
  reconnect $iterm [find_or_create_net $net_name]
  dict set spares_used $name 1
}

# changed registers take the patch's outputs
foreach entry $eco_registers {
  lassign $entry name pin net_name
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL"} {
    fail "no patch net $net_name for $name/$pin"
  }
  reconnect [[find_inst $name] findITerm $pin] $net
}

if {[llength [$block getInsts]] != $cells_before} {
  fail "the edit changed the cell count from $cells_before to [llength [$block getInsts]]"
}

set out [open $::env(RESULTS_DIR)/eco_changes.txt w]
puts $out "spares used [dict size $spares_used]"
foreach name [lsort [dict keys $spares_used]] {
  puts $out "  $name [[[find_inst $name] getMaster] getName]"
}
puts $out "nets with changed pins [dict size $changed]"
foreach name [lsort [dict keys $changed]] {
  puts $out "  $name"
}
puts $out "nets that lost pins [dict size $lost]"
foreach name [lsort [dict keys $lost]] {
  puts $out "  $name"
}
close $out
puts "eco: [dict size $spares_used] spares used, [dict size $changed] nets with changed pins, no cell added or removed"

write_db $::env(RESULTS_DIR)/eco_netlist.odb
write_def $::env(RESULTS_DIR)/eco_netlist.def
