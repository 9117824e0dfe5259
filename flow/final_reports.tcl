# ==========================================================================
# final_reports.tcl: timing on extracted parasitics of the routed layout
# ==========================================================================

# Own figures of the hand-off layout, beside the sign-off run: timing at
# both corners on parasitics extracted from the routed wires, and the worst
# setup slack of the context loop at SS.
source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
load_design final
set_routing_layers -signal $signal_layers -clock $clock_layers

# The extracted parasitics reach the timer through a SPEF file. M8 and M9
# carry only the supply.
extract_routed
read_sdc $sdc_file
report_stage final

set loop_report $build/final_loop.txt
set loop_scene slow
source $flow_dir/report_loop.tcl

set figures_report $build/final_figures.txt
source $flow_dir/path_figures.tcl

# The loop carries no exception, so a negative slack is a miss.
if {[sta::time_sta_ui [$worst slack]] < 0} {
    puts "final reports: the context loop misses setup at SS"
    exit 1
}
