# ==========================================================================
# cts.tcl: clock trees and timing repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

load_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# the middle layers, so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer $clock_wire_layer

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# The tree builder gives macros a branch of their own, which clocks them
# well ahead of the registers. Their clock pins leave the net while the
# tree is built and are joined to the register tree after it.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins $pin [$pin getNet]
        $pin disconnect
    }
}

# ==========================================================================
# Clock gates
# ==========================================================================

# The placer puts a gate between its registers and its enable logic. A gate
# whose registers lie in two places then stands far from both: in the first
# layout with spare cells, a context queue gate of lane 2 stood 81 um from
# its registers' centre, and its far registers were the latest of the whole
# tree. Each gate is moved to the centre of the registers that it clocks,
# and the placement legalized, before the tree is built from the gates.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved
    }
}
detailed_placement
check_placement
puts "cts: $moved clock gates moved to the centre of their registers"

# ==========================================================================
# Clock trees
# ==========================================================================

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew
report_cts -out_file $build/cts_tree.txt

# Leaf nets of a tree: those that reach register clock pins through
# buffers alone, not through a clock gate.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {[string match SDF* $name] || [string match DFF* $name]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

# ==========================================================================
# SRAM clock buffers
# ==========================================================================

# An SRAM needs 50 ps of hold at its inputs and 10 ps of uncertainty,
# against about 33 ps of clock to output and a few ps of wire from the
# registers that launch them. Clocked with those registers, each input
# needs about 25 ps of hold cells, which release 1.2 paid on 456 write data
# pins. Each SRAM therefore gets a clock buffer of its own beside its pin,
# driven from the lowest net of the tree above the leaf of its nearest
# registers at which it is clocked at least sram_clock_lead before the
# mean of its launch registers at FF. Its read data gain that time, and its
# inputs lose it from a setup margin of about 150 ps at SS. Measured against
# the earliest launch register and hung after the gates are evened, the
# buffers went a level higher, loaded the upper nets and left the tree with
# 42.2 ps of skew and 11 ps less setup, so the gates are evened after them
# and hold repair mends the pins that the mean leaves short.
# Its own buffer keeps the pin's load off the upper net, which hung there
# directly slowed the leaves below it by up to 50 ps.
proc fast_arrival {pin} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene fast -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "cts: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc launch_arrival {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"
            && [$net getSigType] ni {POWER GROUND}} {
            lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set times {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        if {[string match */CLK [get_full_name $start]]} {
            lappend times [fast_arrival $start]
        }
    }
    if {![llength $times]} {
        error "cts: no register launches into [$inst getName]"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach {pin root} $sram_pins {
    set inst [$pin getInst]
    set name [$inst getName]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    foreach leaf [register_leaves $root] {
        foreach sink [$leaf getITerms] {
            if {[$sink getIoType] ne "INPUT"} {
                continue
            }
            lassign [$sink getAvgXY] found sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$nearest eq "" || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
    }

    # The SRAM's own buffer is taken to add the delay of the leaf buffer.
    set launch [launch_arrival $inst]
    set leaf_buffer [[$nearest getFirstOutput] getInst]
    set own [expr {[fast_arrival [get_pins [$leaf_buffer getName]/Y]] - [fast_arrival [get_pins [$leaf_buffer getName]/A]]}]
    set net $nearest
    set level 0
    while 1 {
        set driver [[$net getFirstOutput] getInst]
        set above [[$driver findITerm A] getNet]
        incr level
        set lead [expr {$launch - [fast_arrival [get_pins [$driver getName]/A]] - $own}]
        set net $above
        if {$lead >= $sram_clock_lead || [llength [$above getBTerms]] || $level >= 6} {
            break
        }
    }
    $pin connect $net
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu - $macro_halo - 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s/clk buffered from %s, %d levels above the leaf %s, lead %.1f ps at FF" $name \
        [$net getName] $level [$nearest getName] $lead]
}

# ==========================================================================
# Evening of the gated branches
# ==========================================================================

# The tree builder balances the gated branches coarsely: release 1.2's
# gates had mean register arrivals 38 ps apart at SS, and its flip-flops
# 52 ps of skew. Gates more than clock_balance_band from the mean of all
# gated registers are evened towards it (clock_balance.tcl): a late gate
# takes larger gate cells, and a gate still outside the band moves a level
# only if that lands it inside. Every gate starts as the smallest cell, so
# an early gate can only move a level.
source $flow_dir/clock_balance.tcl
balance_gates

# ==========================================================================
# Scan order
# ==========================================================================

# The chains were stitched by location before the tree existed. They are
# ordered along the tree before hold repair, which would otherwise pad
# every hop between two leaves.
if {$scan_reorder} {
    source $flow_dir/scan_reorder.tcl
}

# ==========================================================================
# Constraints after the tree
# ==========================================================================

# The port budgets count from the mean register arrival of the built tree,
# so the constraints are read again with the clocks propagated. Loads set
# after the parasitics are timed wrongly until these are estimated again.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ==========================================================================
# Repair
# ==========================================================================

repair_design
apply_loop_reserve 1
repair_timing -setup
apply_loop_reserve 0

# Hold repair may use the delay cells, which the flow's dont-use list bars
# from every other step. HB4xp67 adds about 35 ps at FF, BUFx2 15.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
global_connect

save_design cts

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
report_stage cts
