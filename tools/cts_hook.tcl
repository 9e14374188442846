# laypnr's tree builder, sourced by flow/cts.tcl
# The skew bound keeps the builder from spending skew on data paths, which
# would move port registers off the mean arrival, and clock gates are not
# copied. CTS_NO_TIMING also keeps it from looking at the data paths at
# all: at the top at 6.250 ns the builder otherwise spread the registers'
# arrivals over 0.88 ns within that bound (layout-30).
lappend tree_options -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones
if {$::env(CTS_NO_TIMING)} {
  lappend tree_options -no_timing
}
