# ==========================================================================
# path_figures.tcl: clock insertion, skew and worst-path breakdown
# ==========================================================================

# Each path is split into the launch clock's insertion delay, clock to
# output, cell and wire delay of the data path, and the capture clock's
# insertion delay. A pin pair within one instance is a cell arc, and a pair
# across instances is a wire. Skew is the capture insertion less the launch
# insertion, and the timer adds the reconvergence credit on top. Times are
# in ps.
proc path_parts {path_end} {
    set points [get_property $path_end points]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set credit  [sta::time_sta_ui [$path_end check_crpr]]

    # The launch clock pin follows the start point in the path's pins, which
    # run from the end point back to the clock port.
    set start [get_property $path_end startpoint]
    set pins [[$path_end path] pins]
    set launch_pin $start
    foreach pin $pins next [lrange $pins 1 end] {
        if {$next ne "" && [get_full_name $pin] eq [get_full_name $start]} {
            set launch_pin $next
        }
    }
    if {[$path_end min_max] eq "max"} {
        set launch [get_property $launch_pin arrival_max_rise]
    } else {
        set launch [get_property $launch_pin arrival_min_rise]
    }

    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
                set cell [expr {$cell + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $pin $arrival]
    }

    set first [get_property [lindex $points 0] arrival]
    return [list [sta::time_sta_ui [$path_end slack]] $launch [expr {$first - $launch}] $cell $wire $capture \
        [expr {$capture - $launch}] $credit [get_full_name $start] \
        [get_full_name [get_property $path_end endpoint]]]
}

proc report_paths {file title paths} {
    puts $file ""
    puts $file $title
    puts $file [format "%7s %7s %7s %7s %7s %7s %7s %7s  %s" slack launch clk-q cells wires capture skew \
        credit "start / end"]
    foreach path_end $paths {
        lassign [path_parts $path_end] slack launch clock_to_output cell wire capture skew credit start end
        puts $file [format "%7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $slack $launch \
            $clock_to_output $cell $wire $capture $skew $credit $start]
        puts $file [format "%63s  %s" "" $end]
    }
}

set figures [open $figures_report w]

# ==========================================================================
# Clock insertion and skew
# ==========================================================================

# Insertion delay is the arrival at each register's clock pin from the
# clock port, and skew is the spread of those arrivals.
puts $figures "Clock insertion delay and skew at the register clock pins (ps)"
puts $figures [format "%-6s %-6s %8s %8s %8s %8s %8s" clock scene registers least mean most skew]
foreach clock {clk hclk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set times [dict values $pins]
        set least [tcl::mathfunc::min {*}$times]
        set most  [tcl::mathfunc::max {*}$times]
        puts $figures [format "%-6s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $scene [llength $times] $least \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $most [expr {$most - $least}]]
    }
}

puts $figures ""
puts $figures "SRAM clock pin arrival, latest at SS and earliest at FF (ps)"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        puts $figures [format "%8.1f %8.1f  %s" [get_property $pin arrival_max_rise] \
            [get_property $pin arrival_min_rise] [$inst getName]]
    }
}

# ==========================================================================
# Clock gates
# ==========================================================================

# A register is gated when its clock net is driven, through clock buffers
# alone, by a clock gate's output.
proc gated_clock {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        if {![string match BUF* [$master getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

set registers 0
set gated 0
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
        lappend gates [$inst getName]
    } elseif {[$master isSequential] && ![$master isBlock]} {
        incr registers
        if {[gated_clock [[$inst findITerm CLK] getNet]]} {
            incr gated
        }
    }
}
puts $figures ""
puts $figures [format "Clock gates %d, registers %d, behind a gate %d (%.1f%%)" [llength $gates] $registers \
    $gated [expr {100.0 * $gated / $registers}]]

set enable_pins {}
foreach gate $gates {
    lappend enable_pins [get_pins $gate/ENA]
}
report_paths $figures "Five worst clock gate enables, setup at SS (ps)" [lrange \
    [find_timing_paths -to $enable_pins -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] 0 4]
report_paths $figures "Five worst clock gate enables, hold at FF (ps)" [lrange \
    [find_timing_paths -to $enable_pins -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack] 0 4]

# ==========================================================================
# Worst paths
# ==========================================================================

report_paths $figures "Ten worst setup paths, func at SS (ps)" [lrange \
    [find_timing_paths -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
report_paths $figures "Ten worst hold paths, func at FF (ps)" [lrange \
    [find_timing_paths -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
report_paths $figures "Worst context-loop path at SS (ps)" [list $worst]

close $figures
