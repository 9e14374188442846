# parasitics of one corner, for the hand-off
# The router's own extraction gave 3.6% more capacitance than the extractor
# that sign-off runs, and slacks up to 96 ps apart, so the hand-off SPEF
# comes from this session, read from the routed DEF as sign-off reads it.
# The rules are nominal, and capacitance is scaled by the spread that
# sign-off takes for the kit's other rule sets (1.12 at the slow corner,
# 0.88 at the fast one).
foreach lef $::env(SPEF_LEFS) {
  read_lef $lef
}
read_def $::env(SPEF_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(SPEF_OUT).nominal
write_spef $nominal

set scale [dict get $::env(RC_SCALES) [lindex [split $::env(SPEF_CORNER) _] 0]]
set in [open $nominal]
set text [read $in]
close $in
file delete $nominal
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
  puts "FLOW-ERROR: no capacitance unit in the extracted parasitics"
  exit 1
}
set out [open $::env(SPEF_OUT) w]
puts -nonewline $out $text
close $out
