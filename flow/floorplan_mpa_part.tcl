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

# area from the netlist
# The scan flops are not in the netlist yet: their extra area is counted
# from the twins that the scan stage will put in.
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
set cell_area [instance_area $cells]
set scan_area [expr {[area_with_scan $cells] - $cell_area}]
set macro_area [instance_area [macros]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# core area
# The core is sized from the routed cell area of the last full run, not from
# this netlist: the clock tree, repair, hold and antenna cells come later and
# add 10 to 12 percent, and the window for the routed partition is one point wide.
set routed_area $::env(PART_ROUTED_CELL_AREA)
set core_area [expr {($routed_area + $macro_area) / $utilization}]

# outline
# The width is the one that gives the smallest 3:2 die around a stack of four
# partitions, the west strip, the port column and the bands. The tap
# memories must still fit side by side along the north edge.
set taps [macros_of $::env(TAP_MEMORY)]
set accumulator [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $taps] != $::env(TAP_MEMORIES) || [llength $accumulator] != 1} {
  fail "expected $::env(TAP_MEMORIES) tap memories and one accumulator memory"
}
set tap_width [um [[[lindex $taps 0] getMaster] getWidth]]
set tap_height [um [[[lindex $taps 0] getMaster] getHeight]]
set accumulator_width [um [[$accumulator getMaster] getWidth]]
set accumulator_height [um [[$accumulator getMaster] getHeight]]
set halo $::env(MACRO_HALO)

set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set channel [expr {ceil($::env(PARTITION_CHANNEL) / $row_height) * $row_height}]
set aspect $::env(TOP_ASPECT)
set beside [expr {$::env(TOP_STRIP) + $halo + $::env(TOP_PORT_COLUMN) + 4 * $margin_x}]
set above [expr {3 * $channel + 2 * $::env(TOP_BAND) + 2 * $margin_y + 8 * $margin_y}]
set least_sites [expr {int(ceil(([llength $taps] * $tap_width + 2 * $halo) / $site_width))}]
set best_die 0
for {set sites $least_sites} {$sites < 4 * $least_sites} {incr sites} {
  set width [expr {$sites * $site_width}]
  set height [expr {ceil($core_area / $width / $row_height) * $row_height}]
  set die_side [expr {max($width + $beside, (4 * $height + $above) / $aspect)}]
  set die [expr {$aspect * $die_side * $die_side}]
  if {$best_die == 0 || $die < $best_die} {
    set best_die $die
    set core_width $width
    set core_height $height
  }
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "outline: cells %.0f um2, scan %.0f um2, routed cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, planned utilization %.2f%%, top die %.0f um2" \
  $cell_area $scan_area $routed_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($routed_area + $macro_area) / ($core_width * $core_height)}] $best_die]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# memories
# All pins are on the bottom edge in R0. The tap memories keep R0 at the
# north edge and the accumulator memory is mirrored (MX) at the south edge,
# so that every pin faces the logic. A single tap memory for both paths
# stands at the west end, near the inputs and both paths' FIR operands.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set place_tap [list [lindex $taps 0] $core_left]
if {[llength $taps] == 2} {
  lappend place_tap [lindex $taps 1] [expr {$core_right - $tap_width}]
}
foreach {tap x} $place_tap {
  place_macro -macro_name [$tap getName] -location [list $x [expr {$core_top - $tap_height}]] -orientation R0 -exact
}
place_macro -macro_name [$accumulator getName] \
  -location [list [expr {$core_right - $accumulator_width}] $core_bottom] -orientation MX -exact
set halo_dbu [expr {round($halo * [dbu])}]
foreach macro [macros] {
  $macro setPlacementStatus FIRM
  $macro setHalo $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
check_macros
cut_rows -halo_width_x $halo -halo_width_y $halo

# read capture rows
# The registers that take each memory's read data are found from its A_DOUT
# pins and fenced into a few rows along its pin edge.
proc capture_rows {macro side} {
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set registers [registers_fed_by $nets 3]
  set area [area_with_scan $registers]
  set box [$macro getBBox]
  set rows [expr {ceil($area / $::env(CAPTURE_ROW_FILL) / [um [$box dx]] / $::row_height)}]
  set height [expr {$rows * $::row_height}]
  if {$side eq "below"} {
    set top [snap_to_row [expr {[um [$box yMin]] - $::halo}] floor]
    set bottom [expr {$top - $height}]
  } else {
    set bottom [snap_to_row [expr {[um [$box yMax]] + $::halo}] ceil]
    set top [expr {$bottom + $height}]
  }
  fence capture_[string map {. _} [$macro getName]] \
    [list [um [$box xMin]] $bottom [um [$box xMax]] $top] $registers
}

foreach tap $taps {
  capture_rows $tap below
}
capture_rows $accumulator above

# pins
# Every port belongs to exactly one edge. The drive bus leaves on the east
# edge in bit order from the north, level with the logic between the memories.
set west_patterns {clk rst_n test_mode scan_* mix_* dwell_* monitor_* cfg_*}
set east_patterns {drive_valid drive_data*}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set sides 0
  foreach pattern $west_patterns {
    if {[string match $pattern $name]} {
      lappend west $name
      incr sides
      break
    }
  }
  foreach pattern $east_patterns {
    if {[string match $pattern $name]} {
      lappend east $name
      incr sides
      break
    }
  }
  if {$sides != 1} {
    fail "port $name has no edge"
  }
}

set logic_top [expr {$core_top - $tap_height - $halo}]
set logic_bottom [expr {$core_bottom + $accumulator_height + $halo}]

# A derivative takes the pins of the level it derives from (PIN_RECORD).
if {$::env(PIN_RECORD) ne ""} {
  place_recorded_pins $::env(PIN_RECORD) $die_width $die_height
} else {
  set pin_layer $::env(IO_PLACER_H)
  place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary

  set drive_ports [list drive_valid]
  for {set bit 0} {$bit < [llength $east] - 1} {incr bit} {
    lappend drive_ports "drive_data\[$bit\]"
  }
  set pitch [expr {($logic_top - $logic_bottom) / ([llength $drive_ports] + 1)}]
  set y $logic_top
  foreach port $drive_ports {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $port -layer $pin_layer -location [list $die_width $y] -force_to_die_boundary
  }

  # Each chain's scan_in and scan_out sit together at the south end of the
  # west edge, nearest the top's scan ports. The scan stage gives the pairs
  # their bands of flops in the same order.
  set chains [llength [lsearch -all $west {scan_in*}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set y [expr {$core_bottom + 10 * $chain + 5}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer -location [list 0 [expr {$y + 4}]] -force_to_die_boundary
  }

  set_io_pin_constraint -pin_names [lsearch -all -inline -not -regexp $west {^(clk|scan_in.*|scan_out.*)$}] \
    -region left:$core_bottom-$logic_top
  place_pins -hor_layers $pin_layer -ver_layers $::env(IO_PLACER_V)
}

# answer rows
# The answer registers (u_regs.cfg_ack, cfg_err and cfg_rdata) are fenced
# beside their pins on the west edge. Placed by wire length they stood about
# 1 mm inside, where the port path, with 30% of the period, set the
# partition's worst slack while the paths that load them kept 1.7 ns at
# the fast grade (doc/floorplan.rst, section Partition pins).
set answer_pins {}
set answers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^cfg_(ack|err|rdata\[\d+\])$} [$bterm getName]]} {
    lappend answer_pins $bterm
  }
}
foreach inst [$block getInsts] {
  # the database keeps the bus brackets of a name escaped
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_regs\.cfg_(ack|err|rdata\[\d+\])\$} $name] && [$inst findITerm CLK] ne "NULL"} {
    lappend answers $inst
  }
}
if {[llength $answers] != [llength $answer_pins] || ![llength $answers]} {
  fail "[llength $answers] answer registers for [llength $answer_pins] answer pins"
}
set pin_ys [lmap bterm $answer_pins {
  set box [$bterm getBBox]
  um [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set span_bottom [snap_to_row [expr {max($core_bottom, [tcl::mathfunc::min {*}$pin_ys] - 2 * $row_height)}] floor]
set span_top [snap_to_row [expr {min($logic_top, [tcl::mathfunc::max {*}$pin_ys] + 2 * $row_height)}] ceil]
set answer_width [expr {max(20.0, ceil([area_with_scan $answers] / $::env(CAPTURE_ROW_FILL) / ($span_top - $span_bottom)))}]
fence answer_rows [list $core_left $span_bottom [expr {$core_left + $answer_width}] $span_top] $answers

save_stage floorplan
