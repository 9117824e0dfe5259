# ==========================================================================
# report_loop.tcl: worst setup slack of the lanes' context loop
# ==========================================================================

# The loop registers of each lane core feed back into themselves through the
# cost comparison within one cycle, and carry no exception.
set loop_cells [get_cells $loop_registers]
if {[llength $loop_cells] == 0} {
    error "report_loop: no register matches $loop_registers"
}

if {![info exists loop_report]} {
    set loop_report $build/place_loop.txt
}
report_checks -path_delay max -from $loop_cells -to $loop_cells -format end -group_path_count 6 > $loop_report
report_checks -path_delay max -from $loop_cells -to $loop_cells                               >> $loop_report

if {![info exists loop_scene]} {
    set worst [lindex [find_timing_paths -path_delay max -from $loop_cells -to $loop_cells] 0]
} else {
    set worst [lindex [find_timing_paths -path_delay max -scenes $loop_scene -from $loop_cells -to $loop_cells] 0]
}
set summary [format "context loop: %d registers, worst setup slack %.1f ps" [llength $loop_cells] \
    [sta::time_sta_ui [$worst slack]]]
puts $summary
set file [open $loop_report a]
puts $file $summary
close $file
