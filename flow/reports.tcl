# ==========================================================================
# reports.tcl: timing and area of the placed design at SS
# ==========================================================================

set report $build/place_timing.txt

report_wns                                                     >  $report
report_tns                                                     >> $report
report_worst_slack -max                                        >> $report
report_checks -path_delay max -group_path_count 1 -format end  >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout}        >> $report
report_design_area                                             >> $report

# Share of SLVT cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / max($cells, 1)}]]
puts $share
set file [open $report a]
puts $file $share
close $file

source $flow_dir/report_loop.tcl
