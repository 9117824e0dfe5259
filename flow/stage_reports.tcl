# ==========================================================================
# stage_reports.tcl: timing and clock reports at both corners
# ==========================================================================

proc report_stage {stage} {
    global build
    set block [ord::get_db_block]
    set report $build/${stage}_timing.txt

    # Summary
    set lines {}
    lappend lines [format "%-34s %9.1f ps  TNS %10.1f ps" "setup at slow" \
        [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
    lappend lines [format "%-34s %9.1f ps  TNS %10.1f ps" "hold at fast" \
        [worst_slack -min -scene fast] [total_negative_slack -min -scene fast]]
    lappend lines [format "%-34s %9.1f ps  TNS %10.1f ps" "setup at fast" \
        [worst_slack -max -scene fast] [total_negative_slack -max -scene fast]]
    lappend lines [format "%-34s %9.1f ps  TNS %10.1f ps" "hold at slow" \
        [worst_slack -min -scene slow] [total_negative_slack -min -scene slow]]

    set clock_slew 0.0
    set worst_pin ""
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $clock_slew} {
            set clock_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
    lappend lines [format "%-34s %9.1f ps  at %s" "worst register clock slew" $clock_slew $worst_pin]

    # Register arrivals as the port budgets see them, from the helper that
    # the constraints source. Sign-off wants the port registers within
    # 30 ps of the mean.
    foreach clock {clk hclk} {
        dict for {scene pins} [::clock_arrival::sinks $clock] {
            set times [dict values $pins]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set far 0
            foreach time $times {
                if {abs($time - $mean) > 30} {
                    incr far
                }
            }
            lappend lines [format "%-34s %9.1f ps mean, %6.1f to %6.1f ps, %d of %d over 30 ps off" \
                "$clock register arrival, $scene" $mean [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times] $far [llength $times]]
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set pin [get_pins [$inst getName]/clk]
            lappend lines [format "%-34s %9.1f ps late, %6.1f ps early  %s" "SRAM clock arrival" \
                [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [$inst getName]]
        }
    }

    set hold_cells 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr hold_cells
        }
    }
    lappend lines [format "%-34s %9d" "hold buffers" $hold_cells]
    lappend lines [format "%-34s %9d" "instances" [llength [$block getInsts]]]

    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]

    # Clocks
    report_clock_latency -scenes slow                              >> $report
    report_clock_latency -scenes fast                              >> $report
    report_clock_skew -setup -scenes slow                          >> $report
    report_clock_skew -hold -scenes fast                           >> $report

    # Paths
    report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $report
    report_checks -path_delay min -scenes fast -group_path_count 20 -format end >> $report
    report_checks -path_delay max -scenes slow -fields {slew cap fanout}        >> $report
    report_checks -path_delay min -scenes fast -fields {slew cap fanout}        >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $report
    report_design_area                                                          >> $report
}

# Gcells over capacity on the signal layers after a global route, and the
# tracks by which they overflow. A detailed route starts only from none.
proc route_overflow {stage} {
    global signal_layers
    set block [ord::get_db_block]
    set grid [$block getGCellGrid]
    set tech [[ord::get_db] getTech]
    lassign [split $signal_layers -] lowest highest
    set lowest  [[$tech findLayer $lowest] getRoutingLevel]
    set highest [[$tech findLayer $highest] getRoutingLevel]
    set layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {[$layer getType] eq "ROUTING" && $level >= $lowest && $level <= $highest} {
            lappend layers $layer
        }
    }
    set columns [expr {[llength [$grid getGridX]] - 1}]
    set rows [expr {[llength [$grid getGridY]] - 1}]
    set cells 0
    set tracks 0.0
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $rows} {incr j} {
            set overflow 0.0
            foreach layer $layers {
                set overflow [expr {$overflow + max(0.0, [$grid getUsage $layer $i $j] - [$grid getCapacity $layer $i $j])}]
            }
            if {$overflow > 0} {
                incr cells
                set tracks [expr {$tracks + $overflow}]
            }
        }
    }
    puts [format "%s: final overflow %d gcells over capacity by %.0f tracks" $stage $cells $tracks]
    if {$cells > 0} {
        error "$stage: $cells gcells over capacity, detailed routing needs none"
    }
}
