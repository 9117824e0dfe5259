# ==========================================================================
# global_place.tcl: global placement with the scan chains stitched
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ==========================================================================
# Lane guides
# ==========================================================================

# The placer closes a placement region to every other cell, buffers of
# repair and of the clock tree among them. Instead, each lane's cells start
# spread evenly over its stripe of the lower part, and the first global
# placement, which starts from these places, keeps them near their SRAMs as
# far as wire length allows.
set record [open $build/floorplan.txt]
set lanes {}
while {[gets $record line] >= 0} {
    regexp {^(\S+)\s+(\S+)} $line -> name value
    if {$name eq "lane"} {
        lappend lanes $value
    } else {
        set $name $value
    }
}
close $record

foreach lane $lanes index {0 1 2} {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string first $lane [$inst getName]] == 0 && ![[$inst getMaster] isBlock]} {
            lappend cells $inst
        }
    }
    if {![llength $cells]} {
        error "place: no cell belongs to lane $index ($lane)"
    }
    set x0 [expr {$core_x0 + $index * $stripe}]
    set height [expr {$inner_y - $core_y0}]
    set columns [expr {max(1, int(ceil(sqrt([llength $cells] * $stripe / $height))))}]
    set rows [expr {max(1, int(ceil(double([llength $cells]) / $columns)))}]
    set position 0
    foreach inst $cells {
        set x [expr {$x0 + ($position % $columns + 0.5) * $stripe / $columns}]
        set y [expr {$core_y0 + ($position / $columns + 0.5) * $height / $rows}]
        $inst setLocation [microns $x] [microns $y]
        $inst setPlacementStatus PLACED
        incr position
    }
    puts "place: lane $index ([string trimright $lane .]) starts with [llength $cells] cells in its stripe"
}

# The output merge starts below the notch's horizontal inner edge, where
# the level pins leave, clear of the corner zone. Started at the die's
# centre, as the placer's own start has it, it stayed in lane 1's stripe,
# where the three lanes' level buses and its queue overflowed global routing.
set merge {}
foreach inst [$block getInsts] {
    if {[string first "out_merge." [$inst getName]] == 0} {
        lappend merge $inst
    }
}
if {![llength $merge]} {
    error "place: no cell belongs to the output merge"
}
set x0 [expr {$inner_x - $merge_width - $corner_zone}]
set y0 [expr {$inner_y - $merge_height}]
set columns [expr {max(1, int(ceil(sqrt([llength $merge] * $merge_width / $merge_height))))}]
set rows [expr {max(1, int(ceil(double([llength $merge]) / $columns)))}]
set position 0
foreach inst $merge {
    set x [expr {$x0 + ($position % $columns + 0.5) * $merge_width / $columns}]
    set y [expr {$y0 + ($position / $columns + 0.5) * $merge_height / $rows}]
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus PLACED
    incr position
}
puts "place: the output merge starts with [llength $merge] cells below the notch"

# ==========================================================================
# Placement
# ==========================================================================

# A first placement, from the lanes' starting places, gives the flops the
# places by which the chains are cut. It spreads cells where routes would
# crowd, since without that the centre, where the lanes' outputs meet the
# merge, overflowed at global route.
global_placement -skip_initial_place -density $place_density -routability_driven
source $flow_dir/scan_stitch.tcl

# The timing-driven placement starts again from these places, now with the
# chains and the scan enable in the netlist. It spreads cells where routes
# would crowd too, since without that it gathered lane 1's buffer logic
# again at the corner of its coefficient SRAM, where global routing overflowed.
global_placement -timing_driven -routability_driven -incremental -density $place_density
global_connect

save_design global_place
