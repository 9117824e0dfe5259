# ==========================================================================
# views.tcl: hand-off views of the routed block, one corner a session
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::env(RDOQ_VIEW) 1
set ::clock_tree_built 1
load_design final
set_routing_layers -signal $signal_layers -clock $clock_layers

# The models must time each gate as sign-off and the chip do, and the
# layout tool's settings for that stand in the tools folder. The session
# stops where the file is missing, since the models would then differ.
set view_settings [file normalize [file join [file dirname [info script]] .. tools view_settings.tcl]]
source $view_settings

set views $build/views
file mkdir $views
set corner [string tolower $library_corner]

# ASAP7 has one set of extraction rules, so the minimum and maximum RC
# corners read the same parasitics. Both files are written, so that the
# chip reads each corner under its own name. The netlist, the abstract and
# the constraints as read are written once.
extract_routed
if {$library_corner eq "SS"} {
    file copy -force $build/extracted.spef $views/rdoq_max.spef
    file copy -force $build/extracted.spef $views/rdoq_min.spef
    file delete $views/rdoq.spef
    write_verilog $views/rdoq.v
    write_sdc -no_timestamp $views/rdoq_func.sdc

    # M8 supply straps as pins
    # The chip's grid may join the block on M8 as well as on M9, so the
    # block's M8 stripes join the M9 pins in the abstract. This session
    # is not saved.
    set block [ord::get_db_block]
    foreach supply {VDD VSS} {
        set pin [odb::dbBPin_create [$block findBTerm $supply]]
        foreach wire [[$block findNet $supply] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                if {[$box getWireShapeType] ne "STRIPE"} continue
                odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        $pin setPlacementStatus FIRM
    }
    write_abstract_lef -bloat_occupied_layers $views/rdoq.lef
}

# Timing model
write_timing_model -library_name rdoq_$corner $views/rdoq_$corner.lib
puts "views: $views/rdoq_$corner.lib"
