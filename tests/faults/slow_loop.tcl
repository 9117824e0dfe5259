# ==========================================================================
# slow_loop.tcl: slower cells on the context loop's worst path
# ==========================================================================

# Deliberate test bug. Every LVT and SLVT cell between the registers of the
# loop's worst setup path at SS is swapped for its RVT twin, and the routed
# database is written back for the loop report. A swap of threshold keeps
# each cell's footprint and pins, so the routed wires still fit, where an
# inserted delay cell would leave opens that extraction refuses.
source flow/corners.tcl

set ::clock_tree_built 1
load_design final
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_routed
read_sdc $sdc_file

# Worst loop path at SS
set loop_cells [get_cells $loop_registers]
set worst [lindex [find_timing_paths -path_delay max -scenes slow -from $loop_cells -to $loop_cells] 0]
puts [format "slow loop: worst setup slack %.1f ps before the swap" [sta::time_sta_ui [$worst slack]]]

# Threshold swap
set swapped 0
foreach point [get_property $worst points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    if {[get_property $cell is_sequential]} {
        continue
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
        continue
    }
    if {[$inst swapMaster [[ord::get_db] findMaster $twin]]} {
        incr swapped
    }
}

set worst [lindex [find_timing_paths -path_delay max -scenes slow -from $loop_cells -to $loop_cells] 0]
puts [format "slow loop: %d cells swapped, worst setup slack %.1f ps" $swapped [sta::time_sta_ui [$worst slack]]]
write_db $build/final.odb
