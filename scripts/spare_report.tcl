source [file join [file dirname [info script]] .. flow common.tcl]

load_corners route
stage_parasitics route

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc json_list {items} {
  return "\[[join $items ", "]\]"
}

proc has_input {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# spares, and the places of the level's other logic cells
# A tie cell is told by having no signal input.
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set spares {}
set spare_names {}
set others {}
set nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [$inst getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {![string match spare_* $name]} {
    if {[$master getType] eq "CORE" && [has_input $master]} {
      lappend others [json_list [list [quoted $name] $x $y]]
    }
    continue
  }

  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net_name null
    } else {
      set net_name [quoted [$net getName]]
      dict set nets [$net getName] $net
    }
    lappend pins "{\"pin\": [quoted [$mterm getName]], \"direction\": [quoted [$mterm getIoType]], \"net\": $net_name}"
  }
  lappend spare_names $name
  lappend spares [format {{"name": %s, "master": %s, "area": %.4f, "x": %.3f, "y": %.3f, "dont_touch": %s, "pins": %s}} \
    [quoted $name] [quoted [$master getName]] $area $x $y [expr {[$inst isDoNotTouch] ? "true" : "false"}] [json_list $pins]]
}

# nets on spare pins
set net_records {}
dict for {name net} $nets {
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [json_list [list [quoted [[$iterm getInst] getName]] [quoted [[[$iterm getInst] getMaster] getName]]]]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [json_list [list [quoted [$bterm getName]] [quoted port]]]
    } else {
      incr loads
    }
  }
  lappend net_records [format {%s: {"type": %s, "dont_touch": %s, "drivers": %s, "loads": %d}} \
    [quoted $name] [quoted [$net getSigType]] [expr {[$net isDoNotTouch] ? "true" : "false"}] [json_list $drivers] $loads]
}

# power of the spares at the slow corner, as the tool prints it
set power ""
if {[llength $spare_names]} {
  with_output_to_variable power {
    report_power -instances [get_cells $spare_names] -corner slow -format json -digits 6
  }
}

set periods {}
foreach clock [all_clocks] {
  lappend periods "[quoted [get_name $clock]]: [get_property $clock period]"
}

set path $::env(SPARE_REPORT_JSON)
set out [open $path.new w]
puts $out "{\"level\": [quoted $::env(SPARE_REPORT_LEVEL)], \"database\": [quoted $::env(RESULTS_DIR)/route.odb],"
puts $out "\"cells\": $cells, \"cell_area\": $cell_area, \"periods\": {[join $periods ", "]},"
puts $out "\"spares\": [json_list $spares],"
puts $out "\"nets\": {[join $net_records ",\n"]},"
puts $out "\"power\": [quoted $power],"
puts $out "\"others\": [json_list $others]}"
close $out
file rename -force $path.new $path
puts "spare report: [llength $spare_names] spare cells, [llength $others] other logic cells, written to $path"
