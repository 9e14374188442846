source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set site [placement_site]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

# partitions, from their abstract
set partitions [macros_of mpa_part]
if {[llength $partitions] != 4} {
  fail "expected four partitions"
}
set part_width [um [[[lindex $partitions 0] getMaster] getWidth]]
set part_height [um [[[lindex $partitions 0] getMaster] getHeight]]
set halo $::env(MACRO_HALO)
set channel [expr {ceil($::env(PARTITION_CHANNEL) / $row_height) * $row_height}]
set stack [expr {4 * $part_height + 3 * $channel}]

# own logic, with the scan flops that the scan stage puts in
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set logic_area [expr {[area_with_scan $cells] / ($::env(CORE_UTILIZATION) / 100.0)}]

# outline
# The die is a fixed portrait rectangle, so the stack of partitions sets its
# height and, through the aspect ratio, its width. The west strip is what is
# left beside the partitions. The die only grows further if the strip and the
# bands cannot hold the top's own logic.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set aspect $::env(TOP_ASPECT)
set least_band $::env(TOP_BAND)
set least_strip $::env(TOP_STRIP)
set column $::env(TOP_PORT_COLUMN)
set die_width [expr {max($part_width + $column + $halo + $least_strip + 2 * $margin_x,
  ($stack + 2 * $least_band + 2 * $margin_y) / $aspect)}]
while {1} {
  set core_width [expr {ceil(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
  set core_height [expr {round(($aspect * ($core_width + 2 * $margin_x) - 2 * $margin_y) / $row_height) * $row_height}]
  set free [expr {$core_width * $core_height - 4 * ($part_width + 2 * $halo) * ($part_height + 2 * $halo)}]
  if {$free >= $logic_area} {
    break
  }
  set die_width [expr {$die_width + 10 * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set band [expr {floor(($core_height - $stack) / 2 / $row_height) * $row_height}]
set strip [expr {$core_width - $part_width - $column - $halo}]
puts [format "outline: own logic %.0f um2 at target, partitions %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um, strip %.1f um, bands %.1f um, channels %.2f um" \
  $logic_area $part_width $part_height $core_width $core_height $die_width $die_height $strip $band $channel]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# partitions stacked on the east edge, u_part0 at the north
# A column of rows between the stack and the east edge of the core holds the
# drive bus's port buffers, each level with its partition pin.
set part_left [expr {floor(($core_right - $column - $part_width) / $site_width) * $site_width}]
set y [expr {$core_top - $band}]
foreach part $partitions {
  set y [expr {$y - $part_height}]
  place_macro -macro_name [$part getName] -location [list $part_left $y] -orientation R0 -exact
  set y [expr {$y - $channel}]
}
set halo_dbu [expr {round($halo * [dbu])}]
foreach part $partitions {
  $part setPlacementStatus FIRM
  $part setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
check_macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# placement regions
set stack_bottom [expr {$core_top - $band - $stack}]
set stack_top [expr {$core_top - $band}]
set strip_right [expr {$part_left - $halo}]
set fill $::env(TOP_REGION_FILL)

# A region is at least a few of its widest cells wide, or legalizing has
# nowhere to put them.
proc region_width {instances height} {
  set widest [tcl::mathfunc::max {*}[lmap inst $instances {um [[$inst getMaster] getWidth]}]]
  set width [expr {max([area_with_scan $instances] / $::fill / $height, 4 * $widest)}]
  return [expr {ceil($width / $::site_width) * $::site_width}]
}

# beam input register and mixer stages 1 and 2, across the strip at mid-height
# The beam pins, the register's column and the mixer share one height, so
# the beam words run straight across into stage 1. Beam pins packed tighter
# than the mixer is tall left every word at the column's ends to turn upright
# there, and the vertical tracks overflowed.
set middle [expr {($core_bottom + $core_top) / 2}]
set beam [instances_matching u_beam_input.*]
lappend beam {*}[logic_cone $beam]
set mixer [instances_matching u_mix12.*]
lappend mixer {*}[logic_cone $mixer]
set mixer_span [expr {([area_with_scan $beam] + [area_with_scan $mixer]) / $fill / ($strip_right - $core_left)}]
set beam_bottom [snap_to_row [expr {$middle - $mixer_span / 2}] floor]
set beam_top [snap_to_row [expr {$middle + $mixer_span / 2}] ceil]
set beam_right [expr {$core_left + [region_width $beam [expr {$beam_top - $beam_bottom}]]}]
fence beam_input [list $core_left $beam_bottom $beam_right $beam_top] $beam
set mixer_bottom $beam_bottom
set mixer_top $beam_top
fence mixer [list $beam_right $mixer_bottom $strip_right $mixer_top] $mixer

# beside each partition
# Its stage-3 butterfly and its copy of the cfg_ request registers share one
# column level with the partition's west pins and clear of the mixer, so the
# mixed paths and the request bus run straight in and only the shared command
# bus and the answers travel along the strip.
set request_widths {cfg_req 1 cfg_write 1 cfg_addr 11 cfg_wdata 32}
set column_cells {}
foreach part $partitions {
  set index [string index [$part getName] end]
  set pins {}
  foreach iterm [$part getITerms] {
    if {[string match {mix_*} [[$iterm getMTerm] getName]] || [string match {cfg_*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend pins [um [$box yMin]] [um [$box yMax]]
    }
  }
  set bottom [tcl::mathfunc::min {*}$pins]
  set top [tcl::mathfunc::max {*}$pins]

  # A short pin span would make the column wide, and the strip's vertical
  # tracks then crowd at its ends, so the column is at least TOP_BESIDE_HEIGHT
  # tall, centred on the pins.
  set short [expr {$::env(TOP_BESIDE_HEIGHT) - ($top - $bottom)}]
  if {$short > 0} {
    set bottom [expr {$bottom - $short / 2}]
    set top [expr {$top + $short / 2}]
  }
  set bottom [snap_to_row $bottom floor]
  set top [snap_to_row $top ceil]
  if {$bottom < $mixer_top && $top > $mixer_top} {
    set bottom $mixer_top
  } elseif {$top > $mixer_bottom && $bottom < $mixer_bottom} {
    set top $mixer_bottom
  }
  set cells [instances_matching u_mix3_$index.*]
  foreach inst [instances_matching u_bridge.u_cfg_master.cfg_*] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_bridge\.u_cfg_master\.(cfg_[a-z]+)\[(\d+)\]} $name - register bit]
        && $bit / [dict get $request_widths $register] == $index} {
      lappend cells $inst
    }
  }
  lappend cells {*}[logic_cone $cells]
  lappend column_cells $index $cells $bottom $top [region_width $cells [expr {$top - $bottom}]]
}
# The column is twice what the cells need: the mixed paths, the cfg_
# request buses and the monitor and dwell pipes all turn toward the same
# partition pins here, and a column as wide as its cells overflowed the
# vertical tracks beside the partitions by up to two a gcell.
set column [expr {2 * [tcl::mathfunc::max {*}[lmap {index cells bottom top width} $column_cells {set width}]]}]
foreach {index cells bottom top width} $column_cells {
  fence beside_$index [list [expr {$strip_right - $column}] $bottom $strip_right $top] $cells
}

# bands
# The bridge and the head of the monitor and dwell units get compact
# regions in their bands, above and below the middle of the strip, so that
# the logic behind an input register stays beside it.
proc band_fence {name instances bottom top} {
  set width [region_width $instances [expr {$top - $bottom}]]
  set centre [expr {($::core_left + $::strip_right) / 2}]
  set left [expr {max($::core_left, floor(($centre - $width / 2) / $::site_width) * $::site_width)}]
  fence $name [list $left $bottom [expr {$left + $width}] $top] $instances
}

# The north band holds only the APB slave with its synchronizers. The core
# side of the bridge settles in the strip between it and the partitions.
set bridge [concat [instances_matching u_bridge.u_apb_slave.*] [instances_matching u_bridge.u_cfg_master.u_*_sync.*]]
band_fence bridge [concat $bridge [logic_cone $bridge]] $stack_top $core_top

set head {}
foreach inst [concat [instances_matching u_monitor.*] [instances_matching u_dwell.*]] {
  if {![string match *u_pipe_part* [$inst getName]]} {
    lappend head $inst
  }
}
band_fence monitor_dwell [concat $head [logic_cone $head]] $core_bottom $stack_bottom

# pins
set sides {
  left   {beam_* clk rst_n}
  right  {drive_*}
  bottom {monitor_* dwell_* test_mode scan_*}
  top    {apb_* pclk presetn}
}
dict for {side patterns} $sides {
  dict set pins_of $side {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set found {}
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $side
        break
      }
    }
  }
  if {[llength $found] != 1} {
    fail "port $name has no single edge"
  }
  dict lappend pins_of [lindex $found 0] $name
}

# A derivative takes the pins of the level it derives from (PIN_RECORD).
if {$::env(PIN_RECORD) ne ""} {
  place_recorded_pins $::env(PIN_RECORD) $die_width $die_height
} else {
  set horizontal $::env(IO_PLACER_H)
  set vertical $::env(IO_PLACER_V)
  place_pin -pin_name clk -layer $horizontal -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
  place_pin -pin_name rst_n -layer $horizontal -location [list 0 [expr {$die_height / 2 - 5}]] -force_to_die_boundary

  # Each drive pin lies level with the partition pin that feeds it, found back
  # through any port buffers, so the drive bus leaves in path order with no turns.
  proc partition_pin_behind {net} {
    for {set step 0} {$step < 4} {incr step} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        return ""
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock]} {
        return $driver
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    return ""
  }

  foreach port [dict get $pins_of right] {
    set pin [partition_pin_behind [[$block findBTerm $port] getNet]]
    if {$pin eq ""} {
      fail "no partition pin drives $port"
    }
    set box [$pin getBBox]
    place_pin -pin_name $port -layer $horizontal \
      -location [list $die_width [um [expr {([$box yMin] + [$box yMax]) / 2}]]] -force_to_die_boundary
  }

  # Beam words enter in the order of stage 1's pairs (n, n+4), taken in
  # bit-reversed order so that stage 2's pairs (n, n+2) are neighbours too, and
  # the two words of a pair are interleaved bit by bit. Stage 1 then adds
  # bits that enter side by side.
  set beam_order {}
  foreach {first second} {0 4 2 6 1 5 3 7} {
    for {set bit 0} {$bit < 24} {incr bit} {
      lappend beam_order [expr {24 * $first + $bit}] [expr {24 * $second + $bit}]
    }
  }
  set beam_pitch [expr {($beam_top - $beam_bottom - 20.0) / [llength $beam_order]}]
  set centre [expr {$die_height / 2}]
  set index 0
  foreach bit $beam_order {
    if {$index < 96} {
      set y [expr {$centre + 10.0 + (95 - $index + 0.5) * $beam_pitch}]
    } else {
      set y [expr {$centre - 10.0 - ($index - 96 + 0.5) * $beam_pitch}]
    }
    place_pin -pin_name "beam_data\[$bit\]" -layer $horizontal -location [list 0 $y] -force_to_die_boundary
    incr index
  }
  place_pin -pin_name beam_valid -layer $horizontal -location [list 0 [expr {$centre + 5}]] -force_to_die_boundary
  set_io_pin_constraint -pin_names [dict get $pins_of bottom] -region bottom:*
  foreach {clock first count} $::env(SCAN_CHAINS) {
    for {set port $first} {$port < $first + $count} {incr port} {
      set_io_pin_constraint -pin_names [list "scan_in\[$port\]" "scan_out\[$port\]"] -group
    }
  }
  set_io_pin_constraint -pin_names [dict get $pins_of top] -region top:$core_left-$strip_right
  place_pins -hor_layers $horizontal -ver_layers $vertical
}

save_stage floorplan
