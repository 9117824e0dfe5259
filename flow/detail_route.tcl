# ==========================================================================
# detail_route.tcl: detailed routing on M1 to M7 from the global routes
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
load_design global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# The router follows the guides that the global-route stage saved in its
# database, on which the congestion map was read.
set guided 0
foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
        incr guided
    }
}
if {$guided == 0} {
    error "detail route: the global-route database holds no guides"
}
puts "detail route: $guided nets with guides"

# Signals and clocks stay on the global router's layers. M1 holds only the
# cell pins and rails, and M8 and M9 carry the supply grid.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build/detail_route_drc.rpt \
    -output_maze $build/detail_route_maze.log \
    -verbose 1

set violations [detailed_route_num_drvs]
set file [open $build/detail_route_violations.txt w]
puts $file "detailed route: $violations violations"
close $file
puts "detailed route: $violations violations"

save_design detail_route

estimate_parasitics -placement
report_stage detail_route
