# ==========================================================================
# global_route.tcl: global routes, congestion map and timing on routes
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
load_design cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ==========================================================================
# Routing
# ==========================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is accepted here so that the database and the congestion map
# are saved for the crowded places to be read. The stage fails at its end
# on any overflow that the map shows.
global_route -allow_congestion -congestion_report_file $build/global_route_overflow.rpt

# ==========================================================================
# Repair on routes
# ==========================================================================

# The port budgets are read again against the arrivals on routed clock
# wires, and the loads are timed anew after them.
estimate_parasitics -global_routing
read_sdc $sdc_file
estimate_parasitics -global_routing
report_stage global_route_unrepaired

global_route -start_incremental
repair_design
apply_loop_reserve 1
repair_timing -setup
apply_loop_reserve 0

# The tree stage has padded the ends that met hold narrowly. Here only
# the ends that miss the margin are mended, or most shift paths get a cell.
unset_dont_use $delay_cells
repair_hold_misses $hold_margin
set_dont_use $delay_cells
detailed_placement
check_placement
global_route -end_incremental
global_connect

save_design global_route

# ==========================================================================
# Congestion map
# ==========================================================================

# Usage and capacity of every gcell, summed over the signal layers. The
# router counts blockages and supply straps as usage.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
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

# The gcells of the notch lie outside the die and are left out of the counts.
set record [open $build/floorplan.txt]
while {[gets $record line] >= 0} {
    regexp {^(\S+)\s+(\S+)} $line -> name value
    dict set floorplan $name $value
}
close $record
set notch_x [microns [dict get $floorplan inner_x]]
set notch_y [microns [dict get $floorplan inner_y]]

set map [open $build/global_route_map.txt w]
puts $map "# x0 y0 x1 y1 (um) usage capacity overflow"
set dbu [$block getDbUnitsPerMicron]
set over_cells 0
set over_tracks 0.0
set full_cells 0
set cells 0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set usage 0.0
        set capacity 0.0
        set overflow 0.0
        foreach layer $layers {
            set used [$grid getUsage $layer $i $j]
            set room [$grid getCapacity $layer $i $j]
            set usage [expr {$usage + $used}]
            set capacity [expr {$capacity + $room}]
            set overflow [expr {$overflow + max(0.0, $used - $room)}]
        }
        puts $map [format "%.2f %.2f %.2f %.2f %.1f %.1f %.1f" \
            [expr {double([lindex $xs $i]) / $dbu}] [expr {double([lindex $ys $j]) / $dbu}] \
            [expr {double([lindex $xs $i+1]) / $dbu}] [expr {double([lindex $ys $j+1]) / $dbu}] \
            $usage $capacity $overflow]
        if {[lindex $xs $i] >= $notch_x && [lindex $ys $j] >= $notch_y} {
            continue
        }
        incr cells
        if {$overflow > 0} {
            incr over_cells
            set over_tracks [expr {$over_tracks + $overflow}]
        }
        if {$capacity > 0 && $usage > 0.9 * $capacity} {
            incr full_cells
        }
    }
}
close $map

set summary [format "global route: %d gcells over capacity by %.0f tracks, %d of %d gcells over 90%% full" \
    $over_cells $over_tracks $full_cells $cells]
puts $summary
set file [open $build/global_route_congestion.txt w]
puts $file $summary
close $file

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -global_routing
report_stage global_route

# Detailed routing never starts on overflow. The stage stops here, after
# the database, the map and the reports are written for reading.
if {$over_cells > 0} {
    error "global route: $over_cells gcells over capacity, detailed routing needs none"
}
