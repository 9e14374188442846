# SIGNOFF_MODE selects func or shift. The layout flow leaves it unset and gets
# the func clock with scan_en and test_mode free, so that repair sees the shift
# paths as well.
set mode layout
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# The core clock's period is a speed grade's: 7.272 ns in the standard grade
# (137.5 MHz), or CORE_PERIOD where set, 6.250 ns in the fast grade (160 MHz).
# The flow closes the layout at the fast grade's period, and both grades are
# signed off on that layout (doc/constraints.rst, section Speed grades).
set core_period 7.272
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
switch -- $mode {
    func { set period $core_period }
    layout { set period 6.250 }
    shift { set period 40.0 }
    default { error "mpa_part.sdc: unknown mode $mode" }
}

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# test controls
if {$mode eq "func"} {
    # scan_en and test_mode are tied low in functional operation
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # the tester holds scan_en and test_mode high for the whole shift
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# In the flow's own mode test_mode stays at 0, because it only bypasses the
# reset synchronizers while the resets are held.
if {$mode eq "layout"} {
    set_case_analysis 0 [get_ports test_mode]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# The partition's timing views are written with TIMING_VIEW set, because a
# driver's delay would count into every arc of the view.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [get_ports drive_*]
set_load 0.010 [get_ports {cfg_ack cfg_err cfg_rdata[*] scan_out[*]}]
set_max_fanout 8 [current_design]

# boundary, counted from the partition's own mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrive [expr {0.3 * $period}]
set leave [expr {0.7 * $period}]

# mixed paths, dwell and monitor
set stream [get_ports {mix_* dwell_* monitor_*}]
set_input_delay {*}$outside -max $arrive $stream
set_input_delay {*}$outside -min 0 $stream

# register access
set request [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max $arrive $request
set_input_delay {*}$outside -min 0 $request
set answer [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay {*}$outside -max $leave $answer
set_output_delay {*}$outside -min 0 $answer

# drive
set_output_delay {*}$outside -max $leave [get_ports drive_*]
set_output_delay {*}$outside -min 0 [get_ports drive_*]

# reset and test
# rst_n leaves a register of the top's reset synchronizer, so it is timed as data.
set control [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $arrive $control
set_input_delay {*}$outside -min 0 $control
set_output_delay {*}$outside -max $leave [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0 [get_ports scan_out[*]]

# In the flow's own mode every input's hold requirement is 0.05 ns above
# sign-off's, so that hold repair keeps 0.15 ns on the port paths: release
# 2.1's worst hold at sign-off was scan_in[7] into the loader, 0.078 ns
# below the flow's aim of 0.1 ns (doc/constraints.rst, section Speed grades).
if {$mode eq "layout"} {
    set_input_delay {*}$outside -min -0.05 $stream
    set_input_delay {*}$outside -min -0.05 $request
    set_input_delay {*}$outside -min -0.05 $control
}

# The flow's own mode leaves scan_en free so that hold repair sees the shift
# paths. scan_en is static in func and moves only at the shift period, so it
# gets no input budget at the func period.
if {$mode eq "layout"} {
    set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# The derivative T512's tap memory reads in more than a period, so its read
# data is taken two cycles after the read edge, and the loader never reads it
# in the cycle between (assertion read_spacing of cfg_loader_t512). Release
# 3.0's partition has no such cell.
set tap_memory [get_cells -quiet {u_loader/u_ram/u_macro u_loader.u_ram.u_macro}]
if {[llength $tap_memory]} {
    set_multicycle_path -setup 2 -from $tap_memory
    set_multicycle_path -hold 1 -from $tap_memory
}
