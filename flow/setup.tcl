# ==========================================================================
# setup.tcl: libraries, views and settings for every layout stage
# ==========================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set platform  $::env(PLATFORM_DIR)
set build     $::env(BUILD_DIR)
set sdc_file  [file normalize $flow_dir/../constraints/func.sdc]

source $flow_dir/config.tcl
set_thread_count $::env(THREADS)

# The flow keeps scan_en free, so that shift paths are timed and buffered.
set ::env(RDOQ_SCAN_EN_FREE) 1

# ==========================================================================
# Views
# ==========================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$coef_ram.lef
read_lef $platform/lef/$ctx_ram.lef

# Every stage times at SS. The timing views for integration are written
# one corner a session (VIEW_CORNER), since with several corners loaded a
# model can take another corner's delays.
set library_corner SS
if {[info exists ::env(VIEW_CORNER)]} {
    set library_corner $::env(VIEW_CORNER)
}
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]] 0]
    }
}
read_liberty $platform/lib/NLDM/$coef_ram.lib
read_liberty $platform/lib/NLDM/$ctx_ram.lib

# ==========================================================================
# Procedures shared by the stages
# ==========================================================================

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Settings that only the layout tool has stand in the tools folder, and are
# read by every stage that loads a saved design, where that file exists.
# Without it the stages run on the tool's defaults.
set tool_settings [file normalize [file join $flow_dir .. tools layout_settings.tcl]]

proc load_design {stage} {
    global build sdc_file platform tool_settings
    read_db $build/$stage.odb
    if {[file exists $tool_settings]} {
        uplevel #0 [list source $tool_settings]
    }
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

# Parasitics of the routed wires, from the platform's extraction rules and
# through a SPEF file to the timer, which reads no extraction directly.
proc extract_routed {} {
    global build platform
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/extracted.spef
    read_spef $build/extracted.spef
}

proc save_design {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# The context loop has a target of its own, above the clock's setup bar.
# While repair works on setup, the loop registers' clock pins take the
# reserve as extra setup uncertainty, so that repair works on every loop
# path that has less. Reports and sign-off never see the reserve.
proc apply_loop_reserve {on} {
    global loop_registers loop_reserve setup_uncertainty
    set pins [get_pins -of_objects [get_cells $loop_registers] -filter "name == CLK"]
    if {![llength $pins]} {
        error "loop reserve: no clock pin of $loop_registers"
    }
    if {$on} {
        set_clock_uncertainty -setup [expr {$setup_uncertainty + $loop_reserve}] $pins
    } else {
        unset_clock_uncertainty -setup $pins
    }
}

# Hold repair of the ends that miss the margin alone, where the tool
# settings offer it, and plain hold repair otherwise
proc repair_hold_misses {margin args} {
    if {[llength [info procs repair_missed_hold]]} {
        repair_missed_hold $margin {*}$args
    } else {
        repair_timing -hold -hold_margin $margin {*}$args
    }
}

# Repair uses the cells that synthesis may use, and never adds scan flops
# or clock gates of its own.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDF*}
