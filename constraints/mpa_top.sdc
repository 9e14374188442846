# SIGNOFF_MODE selects func or shift. The layout flow leaves it unset and gets
# the func clocks with scan_en and test_mode free, so that repair sees the
# shift paths as well. Each partition is timed by its own view.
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
    func {
        set clk_period $core_period
        set pclk_period 20.0
    }
    layout {
        set clk_period 6.250
        set pclk_period 20.0
    }
    shift {
        set clk_period 40.0
        set pclk_period 40.0
    }
    default { error "mpa_top.sdc: unknown mode $mode" }
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports drive_*]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_max_fanout 8 [current_design]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# beam bus, from the abutting beam router
set beam [get_ports beam_*]
set_input_delay {*}$core -max 2.6 $beam
set_input_delay {*}$core -min 0 $beam

# monitor and dwell, from receivers across the die
set far [get_ports {monitor_* dwell_*}]
set_input_delay {*}$core -max 3.3 $far
set_input_delay {*}$core -min 0 $far

# drive bus, to the DAC interface at the pad ring
set_output_delay {*}$core -max 3.6 [get_ports drive_*]
set_output_delay {*}$core -min 0 [get_ports drive_*]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# test ports
# Chains 0 to 35 shift on clk and chain 36 on pclk. Scan outputs leave within
# half the period, because the partitions' chains end at their west edges and
# still cross the top to reach the south edge.
set test_in [get_ports {test_mode scan_en}]
set test_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend test_in [get_ports "scan_in\[$chain\]"]
    lappend test_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] $test_in
set_input_delay {*}$core -min 0 $test_in
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $test_out
set_output_delay {*}$core -min 0 $test_out
set_input_delay {*}$apb -max [expr {0.3 * $pclk_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max [expr {0.5 * $pclk_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

# resets
# rst_n and presetn are asynchronous and enter two-register synchronizers.
# Each is bounded to one period of its clock so that the first register sees
# an edge within one cycle, and its hold check has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# the layout flow's own check wants every input on a clock; the bounds above still rule
if {$mode eq "layout"} {
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$apb 0 [get_ports presetn]
}

# apb bridge, clk to pclk and back
# The clocks are asynchronous. Each path between them ends in a synchronizer
# or in a register that loads held request or answer data two edges after the
# tag that marks the data has left its synchronizer. A bound of one clk period
# leaves two periods of margin, and hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The derivative T512's tap memories are read over two cycles inside each
# partition (constraints/mpa_part.sdc). They are cells only where the
# partitions' netlists are read with the top's, as in flat timing.
set tap_memories [get_cells -quiet {u_part*/u_loader.u_ram.u_macro}]
if {[llength $tap_memories]} {
    set_multicycle_path -setup 2 -from $tap_memories
    set_multicycle_path -hold 1 -from $tap_memories
}

# The flow's own mode leaves scan_en free so that hold repair sees the shift
# paths. scan_en is static in func and moves only at the shift period, so it
# gets no input budget at the func period.
if {$mode eq "layout"} {
    set_input_delay {*}$core -max 0 [get_ports scan_en]
}
