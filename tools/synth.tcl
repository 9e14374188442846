# gatesyn tools/synth.tcl LEVEL OUT FILE..
lassign $argv level out
set files [lrange $argv 2 end]
file mkdir $out
set threads 4
if {[info exists env(THREADS)]} {
    set threads $env(THREADS)
}
set_thread_count $threads

# level
set blackboxes {}
set coarse_gated {}
set defines {}
set sdc constraints/$level.sdc
set tap_memory RM_IHPSG13_1P_256x64_c2_bm_bist
switch -- $level {
    mpa_part {
        set kit ihp
        set top mpa_part
        set coarse_gated {}
    }
    mpa_part_t512 {
        set kit ihp
        set top mpa_part
        set defines MPA_T512
        set sdc constraints/mpa_part.sdc
        set tap_memory RM_IHPSG13_1P_512x64_c2_bm_bist
    }
    mpa_top {
        set kit ihp
        set top mpa_top
        set blackboxes mpa_part
        set coarse_gated {u_mix12 u_mix3_*}
    }
    mpa_top_sky130 {
        set kit sky130
        set top mpa_top
        set coarse_gated {u_mix12 u_mix3_* u_part*.u_path0 u_part*.u_path1 u_part*.u_corr}
    }
    mpa_top_sky130_t512 {
        set kit sky130
        set top mpa_top
        set defines MPA_T512
        set sdc constraints/mpa_top_sky130.sdc
    }
    default {
        error "synth.tcl: unknown level $level"
    }
}

# kit, slow corner
set pdk $env(PDK_ROOT)
if {$kit eq "ihp"} {
    set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
    set sram $pdk/ihp-sg13g2/libs.ref/sg13g2_sram
    set macros [list $tap_memory RM_IHPSG13_1P_64x64_c2_bm_bist]
    set libraries [list $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    set lefs [list $cells/lef/sg13g2_tech.lef $cells/lef/sg13g2_stdcell.lef]
    foreach macro $macros {
        lappend libraries $sram/lib/${macro}_slow_1p08V_125C.lib
        lappend lefs $sram/lef/$macro.lef
    }
    set clock_gate_cell sg13g2_slgcp_1
    set tie_high {sg13g2_tiehi L_HI}
    set tie_low {sg13g2_tielo L_LO}

    # Scan flops are swapped in after the floorplan. Inferred clock gates use
    # the gate with a test enable, as the wrapper does, so scan shift can
    # open them.
    set barred {sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1
                sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill* sg13g2_decap*}
} else {
    set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
    set sram $pdk/sky130A/libs.ref/sky130_sram_macros
    set macros {sky130_sram_1kbyte_1rw1r_32x256_8}

    # the memory has a typical view only
    set libraries [list $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                       $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib]
    set lefs [list $cells/techlef/sky130_fd_sc_hd__nom.tlef $cells/lef/sky130_fd_sc_hd.lef \
                  $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef]
    set clock_gate_cell sky130_fd_sc_hd__sdlclkp_1
    set tie_high {sky130_fd_sc_hd__conb_1 HI}
    set tie_low {sky130_fd_sc_hd__conb_1 LO}
    set barred {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
                sky130_fd_sc_hd__dl* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__ebufn*
                sky130_fd_sc_hd__einv* sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_2
                sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__tap* sky130_fd_sc_hd__fill*
                sky130_fd_sc_hd__decap* sky130_fd_sc_hd__diode*}
}

# libraries, memories last; the technology LEF gives wires in place of a wire load model
foreach library $libraries {
    read_liberty $library
}
foreach lef $lefs {
    read_lef $lef
}
set_dont_use $barred
set_tie_cells -high $tie_high -low $tie_low

# design
set rtl_options [list -top $top]
foreach box $blackboxes {
    lappend rtl_options -blackbox $box
}
foreach define $defines {
    lappend rtl_options -define $define
}
read_rtl {*}$rtl_options {*}$files

# registers keep their names and polarity for the equivalence and rtl checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints, in the func mode at the fast grade's core period, at which the
# layout closes
set env(SIGNOFF_MODE) func
set env(CORE_PERIOD) 6.250
read_sdc -read_dir /opt/signoff $sdc

# hand-placed clock gates stay, enabled or not
set gates [get_cells -hierarchical -filter "ref_name == $clock_gate_cell"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Banks of registers with an enable get gates of their own. In the
# partition that includes the path and correlator units behind their coarse
# gates, whose banks then sit behind two gates; the layout's scan stage
# checks that none sits behind more. The mixer stages of the top get none,
# as in release 1.1. -not_behind_gates would leave out the whole top, whose
# own module holds the mixer's gate.
set_clock_gating -cells $clock_gate_cell -min_bits 8 -except $coarse_gated

synthesize -stages $out/stages

# results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/electrical.txt
write_register_record $out/registers.tsv
foreach {name items} [list sources.txt $files libraries.txt $libraries] {
    set listing [open $out/$name w]
    puts $listing [join $items \n]
    close $listing
}

# cell counts, without the partitions that stand as black boxes
set counts [dict create cells 0 logic_cells 0 registers 0 buffers 0 ties 0 macros 0 clock_gates 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $blackboxes} {
        continue
    }
    dict incr counts cells
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {$master in $macros} {
        dict incr counts macros
    } elseif {$master eq $clock_gate_cell} {
        dict incr counts clock_gates
    }
}
foreach register [all_registers -edge_triggered -cells] {
    if {[get_property $register ref_name] ni [list {*}$macros $clock_gate_cell]} {
        dict incr counts registers
    }
}
set summary [open $out/counts.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
puts $summary "area_um2 [format %.0f $area]"
puts $summary "slack_unbuffered_ns [format %.3f [worst_slack -max]]"

# the estimate of the layout counts buffers that are left to the flow, which the plain timing above lacks
set estimate [open $out/estimate.txt]
set slacks [regexp -all -inline -line {^Path from .*, slack (-?[0-9.]+)$} [read $estimate]]
close $estimate
set least {}
foreach {line slack} $slacks {
    if {$least eq "" || $slack < $least} {
        set least $slack
    }
}
puts $summary "slack_estimated_ns $least"
close $summary
