source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_stage pdn

# global placement
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# scan chains
# Chains are stitched on the first placement, so that their order follows
# where the flops landed.
set stitched 0
foreach {clock first count} $::env(SCAN_CHAINS) {
  foreach length [stitch_scan_chains $clock $first $count] {
    incr stitched $length
  }
}
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_scan_flop $inst]} {
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      fail "scan flop [$inst getName] is on no chain"
    }
  }
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops stitched"
}

source [file join [file dirname [info script]] spares.tcl]

if {$::env(ENABLE_TREE_PORT) ne ""} {
  build_enable_tree $::env(ENABLE_TREE_PORT) $::env(ENABLE_TREE_CELL) $::env(ENABLE_TREE_FANOUT)
}

# port buffers
# Every port that switches meets a buffer first, so that the level above
# sees one known load or driver. At the top the drive bus then keeps to
# that buffer alone.
set earlier [instance_names]
buffer_ports -inputs -outputs
keep_block_outputs

# repair and legalize
# Long nets are also cut for length, because the kit's slew limit of 2.5 ns
# lets a single buffer drive a net across the whole top.
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
if {$::env(TIE_MACROS) ne ""} {
  share_memory_ties $::env(TIE_MACROS) $::env(TIE_FANOUT) $::env(TIE_SPAN)
}
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
}
join_regions $earlier
detailed_placement
global_connect
check_placement -verbose
check_macros
check_supplies

estimate_parasitics -placement
check_constraints
save_stage place
