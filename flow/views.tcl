# ==========================================================================
# views.tcl: hand-off views of the routed block, one corner a session
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::env(RDOQ_VIEW) 1
set ::clock_tree_built 1
load_design final
set_routing_layers -signal $signal_layers -clock $clock_layers

set views $build/views
file mkdir $views
set corner [string tolower $library_corner]

# ASAP7 has one set of extraction rules, so the parasitics are the same at
# every corner and are written once, with the netlist, the abstract and the
# constraints as read.
extract_routed
if {$library_corner eq "SS"} {
    file copy -force $build/extracted.spef $views/rdoq.spef
    write_verilog $views/rdoq.v
    write_abstract_lef -bloat_occupied_layers $views/rdoq.lef
    write_sdc -no_timestamp $views/rdoq_func.sdc
}

# Timing model
write_timing_model -library_name rdoq_$corner $views/rdoq_$corner.lib
puts "views: $views/rdoq_$corner.lib"
