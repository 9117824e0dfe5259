# ==========================================================================
# place.tcl: repair and legal placement at the slow corner
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_design global_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches meets a buffer first, so that the load seen from
# outside and the drive of each output are those of one known cell.
buffer_ports -inputs -outputs
detailed_placement

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
apply_loop_reserve 1
repair_timing -setup
apply_loop_reserve 0
detailed_placement
check_placement
global_connect

save_design place

# ==========================================================================
# Reports
# ==========================================================================

estimate_parasitics -placement
source $flow_dir/reports.tcl
