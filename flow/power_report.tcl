# ==========================================================================
# power_report.tcl: workload power of the routed layout at TT
# ==========================================================================

# setup.tcl reads the libraries of the corner that VIEW_CORNER names.
set ::env(VIEW_CORNER) TT
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_design final
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics of the routed wires, kept apart from the stages' own SPEF
set power_dir $::env(POWER_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $power_dir/final.spef
read_spef $power_dir/final.spef

# Activity of the gate-level workload run
read_saif -scope rdoq_tb/dut $::env(POWER_SAIF)
report_activity_annotation > $power_dir/power_annotation.txt

report_power -digits 6 > $power_dir/power_summary.txt
report_power -instances [get_cells *] -digits 6 > $power_dir/power_instances.txt

# Clock tree cells by their root, a clock port or a clock gate
set tree [open $power_dir/power_clock_tree.txt w]
set gates [get_cells -filter "ref_name =~ ICG*"]
foreach root [concat [get_ports {clk hclk}] [get_pins -of_objects $gates -filter "direction == output"]] {
    set drivers [list $root]
    while {[llength $drivers]} {
        set drivers [lassign $drivers driver]
        foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
            puts $tree "[get_full_name $cell] [get_full_name $root]"
            lappend drivers {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
}
close $tree
puts "power report: [file normalize $power_dir/power_summary.txt]"
