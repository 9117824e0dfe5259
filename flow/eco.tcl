# ==========================================================================
# eco.tcl: timing repair on the routed layout with extracted parasitics
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
load_design detail_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The repairs before routing worked on estimated wires. On the routed wires
# the SRAM clock branches and some short paths come out differently, so the
# last hold and setup misses are mended here on extracted parasitics.
extract_routed
read_sdc $sdc_file
report_stage eco_before

# ==========================================================================
# Late clock gates
# ==========================================================================

# The tree's evening (clock_balance.tcl) judged the gates on placement
# estimates. On the routed wires a few gated branches still end later than
# late_gate_window after the earliest flip-flop, whose free-tree registers
# no step moves. Such a gate takes the same cell in the low threshold,
# which clocks its registers 6 to 10 ps earlier. The cell's outline and
# pins are those of the regular-threshold cell, so its wires stay as they
# are, and the hold repair below sees the new arrivals.
source $flow_dir/late_gates.tcl
speed_late_gates $late_gate_window

# ==========================================================================
# Repair
# ==========================================================================

# Cells that the repair adds, resizes or moves lose their wires; the
# others keep theirs and stay where they are.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Repair in placement may take out a buffer that timing-driven global
# placement put on a port, which buffer_ports there had found and passed
# over (ahb_haddr[4] and [5] of release 1.1's first layout), so ports
# without a buffer get one here.
buffer_ports -inputs -outputs
apply_loop_reserve 1
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
apply_loop_reserve 0
# Only the ends under the margin are padded. Padding the ends that met it
# narrowly too took 1,200 to 1,600 delay cells here for 3 to 9 ends that
# missed (record of the clock tree recovery, section 2).
unset_dont_use $delay_cells
repair_hold_misses $eco_hold_margin -skip_pin_swap
set_dont_use $delay_cells
detailed_placement
check_placement

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"

global_route -end_incremental
route_overflow "eco global route"
global_connect

# ==========================================================================
# Routing of the changed nets
# ==========================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build/eco_drc.rpt \
    -verbose 1

set violations [detailed_route_num_drvs]
set file [open $build/eco_violations.txt w]
puts $file "eco route: $violations violations, [dict size $touched] nets routed again"
close $file
puts "eco route: $violations violations"

save_design eco

extract_routed
read_sdc $sdc_file
report_stage eco
