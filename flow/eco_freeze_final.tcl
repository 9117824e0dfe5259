# ==========================================================================
# eco_freeze_final.tcl: hand-off database of the freeze ECO
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design eco_route
set block [ord::get_db_block]

# The start's fill stands, since no cell moved, so the database is only
# checked and its supplies joined again.
check_placement
global_connect

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "eco final: $fillers filler cells, [llength [$block getInsts]] instances"

save_design final
