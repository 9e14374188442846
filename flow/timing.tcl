source [file join [file dirname [info script]] common.tcl]

# The constraints pick their mode from SIGNOFF_MODE. The flow itself runs
# with the test controls free, which also times test paths at full speed.
set mode $::env(SIGNOFF_MODE)
load_stage $::env(TIMING_STAGE)
estimate_parasitics -placement
report_stage $::env(TIMING_STAGE)_$mode
