source [file join [file dirname [info script]] common.tcl]

load_corners place 0
keep_block_outputs

# coarse clock gates
# Each gate of the clock_gate wrapper moves to the middle of the registers
# that it drives. Its subtree then starts from the centre of its branch, and
# the tree above reaches it as one more sink instead of a far corner.
set gates [clock_gates]
foreach gate $gates {
  set loads [[[$gate findITerm GCLK] getNet] getITerms]
  set x 0.0
  set y 0.0
  set count 0
  foreach load $loads {
    if {[$load isInputSignal]} {
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr count
    }
  }
  if {$count} {
    $gate setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    puts [format "clock gate %s: %d registers, moved to (%.1f, %.1f)" [$gate getName] $count \
      [um [expr {$x / $count}]] [um [expr {$y / $count}]]]
  }
}
if {[llength $gates]} {
  detailed_placement
}

# tree
# The kit's fanout limit of 8 binds clock nets too, so the leaf clusters
# hold at most 8 sinks. The builder places its buffers at its own spacing,
# because a fixed one of 150 um made paths of over 20 cells. Options that
# only the router's own tree builder takes, such as a skew bound, come from
# its hook (CTS_HOOK).
set tree_options [list \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)]
if {$::env(CTS_HOOK) ne ""} {
  source $::env(CTS_HOOK)
}
clock_tree_synthesis {*}$tree_options

# A clock of a few registers can be left without a tree, and then its port
# drives the registers straight. One buffer at the port mends that.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[ord::get_db_block] findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
        set bare 1
      }
    }
    if {$bare} {
      puts "clock [get_name $clock] has no tree: buffering its port"
      insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [$net getName] \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
    }
  }
}

# spare flops
# They and the spare clock gates joined the tree as plain sinks and gates,
# and are kept from repair from here on.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops kept: $spare_flops"

# constraints again
# The port budgets count from the registers' mean arrival, which exists only
# now that the tree is built.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_tree cts_tree

# repair at both corners
set earlier [instance_names]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
join_regions $earlier
detailed_placement
check_placement -verbose
check_macros

estimate_parasitics -placement
report_scan_enable
check_constraints
save_stage cts
