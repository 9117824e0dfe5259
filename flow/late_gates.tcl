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

proc latest_register {registers} {
    set most 0.0
    foreach register $registers {
        set most [expr {max($most, [slow_arrival [get_pins [$register getName]/CLK]])}]
    }
    return $most
}

# Clock gates whose latest register arrives more than WINDOW ps after the
# earliest flip-flop at SS take the same gate cell in the low threshold.
# Only a swap that keeps outline and pins is made, so no wire moves; a
# late gate without such a cell is printed and left.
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
        set most [latest_register $registers]
        if {$most <= $limit} {
            continue
        }
        set fast "NULL"
        if {[regsub {_R$} [$master getName] _L name]} {
            set fast [[ord::get_db] findMaster $name]
        }
        if {$fast eq "NULL" || [$fast getWidth] != [$master getWidth] || [$fast getHeight] != [$master getHeight]} {
            puts [format "late gates: %s (%s) ends at %.1f ps and has no low-threshold twin" [$inst getName] \
                [$master getName] $most]
            continue
        }
        $inst swapMaster $fast
        puts [format "late gates: %s %s to %s, latest register %.1f to %.1f ps" [$inst getName] [$master getName] \
            [$fast getName] $most [latest_register $registers]]
        incr swapped
    }
    set after [flip_flop_arrivals]
    puts [format "late gates: %d gates in the low threshold; flip-flops at SS %.1f to %.1f ps before (%.1f),\
        %.1f to %.1f after (%.1f); window ends at %.1f ps" $swapped $least [tcl::mathfunc::max {*}$before] \
        [expr {[tcl::mathfunc::max {*}$before] - $least}] [tcl::mathfunc::min {*}$after] \
        [tcl::mathfunc::max {*}$after] [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$after]}] $limit]
}
