source [file join [file dirname [info script]] common.tcl]

load_stage scan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and block pins
# Each TopMetal1 strap meets the rails through a via stack in every row,
# which takes 7 of about 20 upright tracks in its gcell column. In the west
# strip, where the upright tracks bind, the last overflow sat on such a
# column, so the straps stand at twice the pitch of the TopMetal2 ones. The
# top's drop was 0.133% of the 1.5% allowed at 75.6 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 151.2 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps. The top's TopMetal2 straps cross
# them and only need the vias.
define_pdn_grid -name partition -macro -cells {mpa_part} -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
check_supplies

save_stage pdn
