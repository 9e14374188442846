source [file join [file dirname [info script]] common.tcl]

# The constraints pick their mode from SIGNOFF_MODE. The flow itself runs
# with the test controls free, which also times test paths at full speed.
# TIMING_NAME names the report where the mode alone does not, such as the
# func mode at the fast grade's period.
set mode $::env(SIGNOFF_MODE)
set stage $::env(TIMING_STAGE)
set name $mode
if {[info exists ::env(TIMING_NAME)]} {
  set name $::env(TIMING_NAME)
}
if {$stage in {floorplan scan pdn place}} {
  load_stage $stage
  estimate_parasitics -placement
} else {
  load_corners $stage
  stage_parasitics $stage
}
report_stage ${stage}_$name
