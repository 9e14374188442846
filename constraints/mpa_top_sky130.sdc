# The sky130 reference has the func mode only. It is not scanned, and its
# port budgets keep the share of the period that they have in SG13G2.
set clk_period 12.5
set pclk_period 20.0
set ihp_period 7.272

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.22 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# test controls
# scan_en and test_mode are tied low, since the reference has no chains
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory has a typical view only, so its own delays carry 10%.
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram
set_timing_derate -late 1.10 -cell_delay $sram

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports drive_*]
set_load 0.010 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# beam bus
set beam [get_ports beam_*]
set_input_delay {*}$core -max [expr {2.6 / $ihp_period * $clk_period}] $beam
set_input_delay {*}$core -min 0 $beam

# monitor and dwell
set far [get_ports {monitor_* dwell_*}]
set_input_delay {*}$core -max [expr {3.3 / $ihp_period * $clk_period}] $far
set_input_delay {*}$core -min 0 $far

# drive bus
set_output_delay {*}$core -max [expr {3.6 / $ihp_period * $clk_period}] [get_ports drive_*]
set_output_delay {*}$core -min 0 [get_ports drive_*]

# apb
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 8.0 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 8.0 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# unused scan ports
set_input_delay {*}$core -max [expr {0.3 * $clk_period}] [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core -max [expr {0.5 * $clk_period}] [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]

# resets
# rst_n and presetn are asynchronous and enter two-register synchronizers.
# Each is bounded to one period of its clock so that the first register sees
# an edge within one cycle, and its hold check has no meaning.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports presetn]

# apb bridge, clk to pclk and back
# The clocks are asynchronous. Each path between them ends in a synchronizer
# or in a register that loads held request or answer data two edges after the
# tag that marks the data has left its synchronizer. A bound of one clk period
# leaves two periods of margin, and hold has no meaning.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
