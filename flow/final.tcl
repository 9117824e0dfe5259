# ==========================================================================
# final.tcl: fill, supply connections and the hand-off database
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design eco
set block [ord::get_db_block]

# Every free site gets a filler, so that the wells and rails run on. Decap
# cells are left out: placed after routing they could meet wires on M1.
filler_placement $fill_cells
check_placement
global_connect

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
puts "final: $fillers filler cells"

save_design final
