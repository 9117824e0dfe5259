# ==========================================================================
# cts.tcl: clock trees and timing repair at both corners
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

load_design place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Settings that only the layout tool has stand in the tools folder, and are
# read where that file exists.
set tool_settings [file normalize [file join $flow_dir .. tools layout_settings.tcl]]
if {[file exists $tool_settings]} {
    source $tool_settings
}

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

# Each SRAM gets a clock buffer of its own beside its pin, driven from the
# net above the leaf with the register nearest the pin. The SRAM then has
# the depth of a register and no long stub on a shared leaf.
set dbu [$block getDbUnitsPerMicron]
foreach {pin root} $sram_pins {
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
    set above [[[[$nearest getFirstOutput] getInst] findITerm A] getNet]
    $pin connect $above
    set name [[$pin getInst] getName]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {double($x) / $dbu - $macro_halo - 1.0}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock -net_name sram_clock
    puts [format "cts: %s/clk buffered from %s" $name [$above getName]]
}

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
repair_timing -setup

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
