# ==========================================================================
# path_figures.tcl: clock insertion, skew and worst-path breakdown
# ==========================================================================

source $flow_dir/path_parts.tcl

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

# The SRAMs are clocked ahead of their registers on purpose (specification,
# section 15.3), so the tree's skew is also given over the flip-flops alone.
# The clock skew check reads the clk line at SS.
puts $figures ""
puts $figures "Clock insertion delay and skew at the flip-flops alone, SRAMs left out (ps)"
puts $figures [format "%-6s %-6s %8s %8s %8s %8s %8s" clock scene flops least mean most skew]
foreach clock {clk hclk} {
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        set times {}
        dict for {pin time} $pins {
            set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
            if {$inst eq "NULL"} {
                error "path figures: no instance [get_full_name [$pin instance]] in the database"
            }
            if {![[$inst getMaster] isBlock]} {
                lappend times $time
            }
        }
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
