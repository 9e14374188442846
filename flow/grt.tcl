source [file join [file dirname [info script]] common.tcl]

load_corners cts
keep_block_outputs

# antenna cells at the partitions
# The partition's abstract has no antenna figures, so a long top-level net
# into one of its inputs, or from one of its outputs into a gate, can break
# the rule inside the partition's layout unseen. A diode beside each such
# pin stands in for the figures. Each diode joins the region of its gate, or
# the region beside its partition pin, because the placer keeps other cells
# out of regions: a diode left outside was moved up to 150 um from its pin,
# joined the net only through Metal5, and protected nothing below it.
set diodes 0
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
foreach block [macros_of mpa_part] {
  foreach iterm [$block getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set targets [list $iterm]
    } else {
      set targets {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend targets $load
        }
      }
    }
    foreach target $targets {
      set box [$target getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master \
        "antenna_[incr diodes]"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      if {[[[$target getInst] getMaster] isBlock]} {
        set group [region_near $x $y]
      } else {
        set group [[$target getInst] getGroup]
      }
      if {$group ne "NULL"} {
        $group addInst $diode
      }
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
    }
  }
}
if {$diodes} {
  puts "antenna cells at the partitions: $diodes"
  global_connect
  detailed_placement
}

# padding
# The top's crowding is at the edges of its placement regions, where many
# nets leave a packed region at once. A free site beside each cell there
# leaves room for the pin access.
if {$::env(CELL_PADDING) > 0} {
  set_placement_padding -global -left $::env(CELL_PADDING) -right $::env(CELL_PADDING)
  detailed_placement
}

# global route
set top [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
route_globally

# repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
set earlier [instance_names]

# partition clock pins
# A partition's drive registers are port registers of the top too. Each
# partition's clock pin is delayed, a buffer at a time, while its
# registers' mean arrival, from the pin and the timing view's tree inside,
# stays PARTITION_DELAY_AIM ahead of the top's own mean at the slow corner
# after the buffer. The stage runs on the global routes, because at the
# tree stage the estimate put the top's mean 0.15 ns earlier than routing
# did and left a partition's registers 0.36 ns early (run layout-21). On
# the global routes it is still 0.1 to 0.12 ns early (layout-22), so the
# aim is negative: registers may stand up to 0.15 ns after the top's mean
# by this estimate, which is about the mean once routed. Hold is repaired
# after the stage.
foreach block [macros_of mpa_part] {
  set name [$block getName]
  set pin [get_pins $name/clk]
  set inside [block_clock_latency $pin slow]
  set added 0
  set step $::env(PARTITION_DELAY_STEP)
  set early [expr {[mean_clock_arrival clk slow] - [clock_arrival_at $pin [get_clocks clk] slow] - $inside}]
  puts [format "partition %s: registers %+.3f ns from the top's mean" $name [expr {-$early}]]
  while {$early - $step >= $::env(PARTITION_DELAY_AIM) && $added < $::env(PARTITION_DELAY_CELLS)} {
    insert_buffer -buffer_cell $::env(PARTITION_DELAY_CELL) -load_pins [list $name/clk] \
      -buffer_name ${name}_clk_delay -net_name ${name}_clk_delay
    detailed_placement
    estimate_parasitics -global_routing
    incr added
    set before $early
    set early [expr {[mean_clock_arrival clk slow] - [clock_arrival_at $pin [get_clocks clk] slow] - $inside}]
    set step [expr {$before - $early}]
  }
  puts [format "partition %s: %d delay cells, registers %+.3f ns from the top's mean" $name $added [expr {-$early}]]
}
# port register gates
# Where PORT_CLOCK_AIM is set, each clock gate that clocks port registers is
# delayed, a buffer at a time, while the mean arrival of those registers
# stays PORT_CLOCK_AIM ahead of the top's own mean at the slow corner after
# the buffer. Release 3.0's top left these gates to the tree builder, which
# reached the first gates of the dwell and monitor pipes about 0.3 ns early.
if {$::env(PORT_CLOCK_AIM) ne ""} {
  set gate_pins {}
  dict for {name inst} [port_registers] {
    set gate [clock_gate_behind $inst]
    if {$gate ne ""} {
      dict lappend gate_pins [$gate getName] \
        [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    }
  }
  dict for {gate pins} $gate_pins {
    set added 0
    set step $::env(PARTITION_DELAY_STEP)
    set arrival [mean_arrival_of $pins slow]
    if {$arrival eq ""} {
      continue
    }
    set early [expr {[mean_clock_arrival clk slow] - $arrival}]
    puts [format "port gate %s: %d port registers %+.3f ns from the top's mean" $gate [llength $pins] [expr {-$early}]]
    while {$early - $step >= $::env(PORT_CLOCK_AIM) && $added < $::env(PARTITION_DELAY_CELLS)} {
      set name [string map {\\ "" . _ [ _ ] _} $gate]_clk_delay_$added
      insert_buffer -buffer_cell $::env(PARTITION_DELAY_CELL) -load_pins [get_pins -of_objects [get_cells $gate] -filter "name == CLK"] \
        -buffer_name $name -net_name $name
      detailed_placement
      estimate_parasitics -global_routing
      incr added
      set before $early
      set early [expr {[mean_clock_arrival clk slow] - [mean_arrival_of $pins slow]}]
      set step [expr {max(0.01, $before - $early)}]
    }
    puts [format "port gate %s: %d delay cells, port registers %+.3f ns from the top's mean" $gate $added [expr {-$early}]]
  }
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_regions $earlier
detailed_placement
global_route -end_incremental

# antennas
set earlier [instance_names]
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
join_regions $earlier
detailed_placement
check_placement -verbose
check_macros
check_supplies

# A fresh route after the diodes gives the guides and the overflow that
# detailed routing starts from.
lassign [route_globally] overflow short
set out [open $::env(REPORTS_DIR)/grt_overflow.rpt w]
puts $out "$overflow $short"
close $out
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.rpt

estimate_parasitics -global_routing
report_clock_tree grt_tree
check_constraints
save_stage grt
