source [file join [file dirname [info script]] common.tcl]

# The constraints pick their mode from SIGNOFF_MODE. The flow itself runs
# with the test controls free, which also times test paths at full speed.
set mode $::env(SIGNOFF_MODE)
set stage $::env(TIMING_STAGE)
if {$stage in {floorplan scan pdn place}} {
  load_stage $stage
  estimate_parasitics -placement
} else {
  load_corners $stage
  stage_parasitics $stage
}
report_stage ${stage}_$mode
