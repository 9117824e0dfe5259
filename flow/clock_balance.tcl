# ==========================================================================
# clock_balance.tcl: gated branches moved onto the tree's mean arrival
# ==========================================================================

# Registers that a clock gate clocks, through buffers alone
proc gate_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[string match BUF* [$master getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
                lappend found $inst
            }
        }
    }
    return $found
}

proc slow_arrival {pin} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock balance: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

# Mean arrival at SS of up to eight registers spread over a gate's list
proc sampled_mean {registers} {
    set step [expr {max(1, [llength $registers] / 8)}]
    set times {}
    for {set i 0} {$i < [llength $registers]} {incr i $step} {
        lappend times [slow_arrival [get_pins [[lindex $registers $i] getName]/CLK]]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Clock gate cells of the same threshold, weakest first
proc gate_sizes {master} {
    if {![regexp {^ICG(x[0-9p]+)(DC)?_ASAP7_75t_(\w+)$} [$master getName] -> size dc vt]} {
        return {}
    }
    set sizes {}
    foreach name {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5} {
        set found [[ord::get_db] findMaster ${name}_ASAP7_75t_$vt]
        if {$found ne "NULL"} {
            lappend sizes $found
        }
    }
    return $sizes
}

proc balance_gates {} {
    global clock_balance_band clock_delay_buffer
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # Means by gate, and the mean over all gated registers as the aim
    set gates {}
    set weight 0
    set sum 0.0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set registers [gate_registers $inst]
        if {![llength $registers]} {
            continue
        }
        set mean [sampled_mean $registers]
        lappend gates [list $inst $registers $mean]
        set weight [expr {$weight + [llength $registers]}]
        set sum [expr {$sum + $mean * [llength $registers]}]
    }
    set aim [expr {$sum / $weight}]
    set before [lmap gate $gates {lindex $gate 2}]

    # A gate further than the band from the aim takes the next size of gate
    # cell, larger if it is late and smaller if it is early, as long as each
    # step brings its registers nearer the aim. A size moves a branch by a
    # few ps, where a level of the tree moved it by 25 to 70 ps and made the
    # spread wider.
    set resized 0
    foreach gate $gates {
        lassign $gate inst registers mean
        set sizes [gate_sizes [$inst getMaster]]
        while {abs($mean - $aim) > $clock_balance_band} {
            set index [lsearch -exact $sizes [$inst getMaster]]
            set next [expr {$mean > $aim ? $index + 1 : $index - 1}]
            if {$index < 0 || $next < 0 || $next >= [llength $sizes]} {
                break
            }
            set old [$inst getMaster]
            $inst swapMaster [lindex $sizes $next]
            estimate_parasitics -placement
            set moved [sampled_mean $registers]
            if {abs($moved - $aim) >= abs($mean - $aim)} {
                $inst swapMaster $old
                estimate_parasitics -placement
                break
            }
            set mean $moved
            incr resized
        }
    }
    # A gate still further than the band from the aim may move a level: a
    # late one takes its clock from the net above its driver, an early one
    # gets a clock buffer of the smallest kind in front of it. A level is
    # worth 15 to 70 ps, so a move is kept only where the gate's registers
    # then lie within the band, and the gates are taken one at a time.
    set raised 0
    set delayed 0
    foreach gate $gates {
        lassign $gate inst registers
        set mean [sampled_mean $registers]
        if {abs($mean - $aim) <= $clock_balance_band} {
            continue
        }
        set clock [$inst findITerm CLK]
        set net [$clock getNet]
        if {$mean > $aim} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                continue
            }
            $clock disconnect
            $clock connect [[[$driver getInst] findITerm A] getNet]
        } else {
            insert_buffer -buffer_cell $clock_delay_buffer -load_pins [get_pins [$inst getName]/CLK] \
                -buffer_name clock_balance -net_name clock_balance
        }
        estimate_parasitics -placement
        if {abs([sampled_mean $registers] - $aim) <= $clock_balance_band} {
            if {$mean > $aim} {
                incr raised
            } else {
                incr delayed
            }
            continue
        }
        if {$mean > $aim} {
            $clock disconnect
            $clock connect $net
        } else {
            set buffer [[[$clock getNet] getFirstOutput] getInst]
            set inserted [$clock getNet]
            $clock disconnect
            $clock connect [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $inserted
        }
        estimate_parasitics -placement
    }

    set after {}
    foreach gate $gates {
        lappend after [sampled_mean [lindex $gate 1]]
    }
    puts [format "clock balance: aim %.1f ps at SS; gate means %.1f to %.1f ps before, %.1f to %.1f after;\
        %d steps of size, %d gates raised a level, %d delayed" $aim [tcl::mathfunc::min {*}$before] \
        [tcl::mathfunc::max {*}$before] [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $resized \
        $raised $delayed]
}
