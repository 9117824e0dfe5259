# ==========================================================================
# eco_clear_final.tcl: fill and hand-off database of the clear ECO
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design eco_route
set block [ord::get_db_block]

# Every free site is filled again, as in the start layout
filler_placement $fill_cells
check_placement
global_connect

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "eco final: $fillers filler cells"

save_design final
