# gatesyn tools/eqcheck/unit_synth.tcl TOP OUT LIBERTY FILE..
# a unit alone, as the candidate of a unit proof
lassign $argv top out liberty
set files [lrange $argv 3 end]
file mkdir $out
set threads 4
if {[info exists env(THREADS)]} {
    set threads $env(THREADS)
}
set_thread_count $threads

read_liberty $liberty
read_rtl -top $top {*}$files

# registers keep their names and polarity, as in tools/synth.tcl
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

synthesize -stages $out/stages
write_netlist $out/netlist.v
