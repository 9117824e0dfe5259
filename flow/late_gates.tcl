# ==========================================================================
# late_gates.tcl: gated branches that end late on the routed layout
# ==========================================================================

# The gate cells' register lists and the arrival at SS come from the tree's
# evening.
source [file join [file dirname [info script]] clock_balance.tcl]

# Arrivals of clk at SS at the flip-flops, SRAMs left out, as the clock
# skew figure reads them (path_figures.tcl)
proc flip_flop_arrivals {} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL"} {
            error "clock balance: no instance [get_full_name [$pin instance]] in the database"
        }
        if {![[$inst getMaster] isBlock]} {
            lappend times $time
        }
    }
    return $times
}

proc register_window {registers} {
    set least 1e9
    set most 0.0
    foreach register $registers {
        set time [slow_arrival [get_pins [$register getName]/CLK]]
        set least [expr {min($least, $time)}]
        set most [expr {max($most, $time)}]
    }
    return [list $least $most]
}

# Clock gates whose latest register arrives more than WINDOW ps after the
# earliest flip-flop at SS take the same gate cell in the low threshold.
# Only a swap that keeps outline and pins is made, so no wire moves. A swap
# that would clock any flip-flop ahead of the earliest one is undone, since
# it would widen the skew at the other end; nested gates' registers move
# with their parent, so every flip-flop is timed again.
proc speed_late_gates {window} {
    set before [flip_flop_arrivals]
    set least [tcl::mathfunc::min {*}$before]
    set limit [expr {$least + $window}]
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} {
            continue
        }
        set registers [gate_registers $inst]
        if {![llength $registers]} {
            continue
        }
        lassign [register_window $registers] first last
        if {$last <= $limit} {
            continue
        }
        if {![string match *_R [$master getName]]} {
            puts [format "late gates: %s (%s) ends at %.1f ps and is not of the regular threshold" \
                [$inst getName] [$master getName] $last]
            continue
        }
        set fast [[ord::get_db] findMaster [regsub {_R$} [$master getName] _L]]
        if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
            puts [format "late gates: %s (%s) ends at %.1f ps and has no low-threshold twin" [$inst getName] \
                [$master getName] $last]
            continue
        }
        $inst swapMaster $fast
        lassign [register_window $registers] moved_first moved_last
        set earliest [tcl::mathfunc::min {*}[flip_flop_arrivals]]
        if {$earliest < $least} {
            $inst swapMaster $master
            puts [format "late gates: %s left as %s, a flip-flop behind it would arrive at %.1f ps" \
                [$inst getName] [$master getName] $earliest]
            continue
        }
        puts [format "late gates: %s %s to %s, registers %.1f to %.1f ps, then %.1f to %.1f ps" [$inst getName] \
            [$master getName] [$fast getName] $first $last $moved_first $moved_last]
        incr swapped
    }

    set leaves [speed_late_leaves $least $limit]

    # The window can still be missed after both steps. That is printed, and
    # the skew check judges it.
    set after [flip_flop_arrivals]
    set most [tcl::mathfunc::max {*}$after]
    puts [format "late gates: %d gates in the low threshold, %d leaf buffers in the super-low threshold;\
        flip-flops at SS %.1f to %.1f ps before (%.1f),\
        %.1f to %.1f after (%.1f); window ends at %.1f ps%s" $swapped $leaves $least [tcl::mathfunc::max {*}$before] \
        [expr {[tcl::mathfunc::max {*}$before] - $least}] [tcl::mathfunc::min {*}$after] $most \
        [expr {$most - [tcl::mathfunc::min {*}$after]}] $limit \
        [expr {$most > $limit ? [format ", missed by %.1f ps" [expr {$most - $limit}]] : ""}]]
    puts [format "late gates: worst hold at FF %.1f ps and setup at SS %.1f ps before the repair" \
        [worst_slack -min -scene fast] [worst_slack -max -scene slow]]
}

# Flip-flops that a leaf buffer of the free tree clocks directly
proc leaf_registers {buffer} {
    set found {}
    foreach iterm [[[$buffer getFirstOutput] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# Leaf buffers of the free clk tree whose latest flip-flop still ends after the
# window take the same buffer cell in the super-low threshold, under the
# same rules as the gates: same outline and pins, and undone when any
# flip-flop would then arrive ahead of the earliest one. Without it the free
# tree's own spread is the floor of the skew.
proc speed_late_leaves {least limit} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match clkbuf_*_clk [$inst getName]] || ![string match BUF*_L [$master getName]]} {
            continue
        }
        set registers [leaf_registers $inst]
        if {![llength $registers]} {
            continue
        }
        lassign [register_window $registers] first last
        if {$last <= $limit} {
            continue
        }
        set fast [[ord::get_db] findMaster [regsub {_L$} [$master getName] _SL]]
        if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
            puts [format "late leaves: %s (%s) ends at %.1f ps and has no super-low-threshold twin" \
                [$inst getName] [$master getName] $last]
            continue
        }
        $inst swapMaster $fast
        lassign [register_window $registers] moved_first moved_last
        set earliest [tcl::mathfunc::min {*}[flip_flop_arrivals]]
        if {$earliest < $least} {
            $inst swapMaster $master
            puts [format "late leaves: %s left as %s, a flip-flop would arrive at %.1f ps" \
                [$inst getName] [$master getName] $earliest]
            continue
        }
        puts [format "late leaves: %s %s to %s, registers %.1f to %.1f ps, then %.1f to %.1f ps" [$inst getName] \
            [$master getName] [$fast getName] $first $last $moved_first $moved_last]
        incr swapped
    }
    return $swapped
}
