# ==========================================================================
# eco_freeze_route.tcl: routing of the nets that the freeze touched
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
load_design eco_edit
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# ==========================================================================
# Global route of the touched nets
# ==========================================================================

# Every net that gained or lost a pin loses its wires and is routed again,
# and every other net keeps its wires.
global_route -start_incremental

set file [open $build/eco_nets.txt]
set names [split [string trim [read $file]] \n]
close $file
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco route: [llength $names] nets to route, $rerouted of them had wires"

global_route -end_incremental
route_overflow "eco global route"
global_connect
save_design eco_global_route

# ==========================================================================
# Detailed route
# ==========================================================================

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $build/eco_route_drc.rpt \
    -verbose 1

# The router marks the notch-edge pins in every run (the tool notes), so
# the start layout's own count is the bar.
set file [open [file join [file dirname $::env(ECO_START)] eco_violations.txt]]
set start_violations [lindex [read $file] 2]
close $file
set violations [detailed_route_num_drvs]
set file [open $build/eco_route_violations.txt w]
puts $file "eco route: $violations violations (start $start_violations), [llength $names] nets routed, $rerouted of them again"
close $file
puts "eco route: $violations violations, start $start_violations"
if {$violations > $start_violations} {
    error "eco route: $violations violations, more than the start's $start_violations"
}

save_design eco_route

# ==========================================================================
# Timing and limits on the extracted wires
# ==========================================================================

extract_routed
read_sdc $sdc_file
report_stage eco_route

# The change may mend a miss only with spares or wires, so no net may break
# a slew, capacitance or fanout limit here.
proc electrical_violations {scene report} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $scene > $report.$scene
    set file [open $report.$scene]
    set text [read $file]
    close $file
    file delete $report.$scene
    set violations [regexp -all -line {\(VIOLATED\)} $text]
    set file [open $report a]
    puts $file "$scene: $violations violations"
    puts $file $text
    close $file
    return $violations
}
file delete $build/eco_route_electrical.txt
if {[electrical_violations slow $build/eco_route_electrical.txt] ||
    [electrical_violations fast $build/eco_route_electrical.txt]} {
    error "eco route: slew, capacitance or fanout violations, see $build/eco_route_electrical.txt"
}

# Paths through the used spares, and the worst slack at each of their pins
set file [open $build/spare_used.txt]
set used [lmap line [split [read $file] \n] {expr {[string match spare_* $line] ? $line : [continue]}}]
close $file
set spare_pins [get_pins -of_objects [get_cells $used]]
report_checks -through $spare_pins -path_delay max -scene slow -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $build/eco_route_paths.txt
report_checks -through $spare_pins -path_delay min -scene fast -format full_clock_expanded \
    -digits 1 >> $build/eco_route_paths.txt
set file [open $build/eco_route_spares.txt w]
puts $file [format "%-28s %12s %12s" pin setup_ps hold_ps]
foreach pin [lsort [lmap pin $spare_pins {get_full_name $pin}]] {
    set object [get_pins $pin]
    if {[get_property $object direction] ne "output"} {
        continue
    }
    puts $file [format "%-28s %12s %12s" $pin [get_property $object slack_max] [get_property $object slack_min]]
}
close $file
