# ==========================================================================
# views_timing.tcl: port timing of the block, flat or as model
# ==========================================================================

# Run in sta. VIEWS_SIDE is flat (the routed netlist with its SPEF) or
# model (a top holding the block's Liberty model); VIEWS_CORNER is SS, TT
# or FF; VIEWS_TOP names the wrapper of the model and VIEWS_OUT the table
# that is written.
set platform $::env(PLATFORM_DIR)
set build    $::env(BUILD_DIR)
set views    $build/views
set corner   $::env(VIEWS_CORNER)
set side     $::env(VIEWS_SIDE)
set root     [file normalize [file dirname [info script]]/..]

# ==========================================================================
# Libraries
# ==========================================================================

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] 0]
    }
}

# ==========================================================================
# Design
# ==========================================================================

if {$side eq "flat"} {
    read_liberty $platform/lib/NLDM/fakeram_256x128.lib
    read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
    read_verilog $views/rdoq.v
    link_design rdoq
    set spef [dict get {SS rdoq_max.spef TT rdoq_max.spef FF rdoq_min.spef} $corner]
    read_spef $views/$spef

    # Annotation
    # Full-adder outputs that synthesis left unread have no wire and no
    # SPEF entry, so only drivers with a load count as unannotated.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    puts [string trim $annotation]
    puts "views_timing: $spef leaves [llength $loaded] drivers with a load unannotated [lrange $loaded 0 9]"
} else {
    read_liberty $views/rdoq_[string tolower $corner].lib
    read_verilog $::env(VIEWS_TOP)
    link_design rdoq_top
}

# The constraints as sign-off reads them. In the top, the crossing
# exceptions find no registers and are dropped with warning 473, as they
# should be: they lie inside the block.
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc

# ==========================================================================
# Ports
# ==========================================================================

# Each input gives the latest and earliest arrival at the port that its
# worst setup and hold paths allow, and each output its latest and earliest
# arrival. Every figure counts from the clock's edge at its source, in ps,
# so that the port budgets' reference pins, which differ between the flat
# block and the top, drop out.
proc picoseconds {seconds} {
    format %.3f [expr {$seconds * 1e12}]
}

# The worst path of each port: its clock, its slack and the arrival at the
# port. The figures are taken from the path objects in seconds, because the
# reports round them to four digits, which is 1 ps above 1 ns.
proc worst_path {side port delay} {
    if {[catch {find_timing_paths -$side [get_ports $port] -path_delay $delay \
                    -group_path_count 1 -endpoint_path_count 1} ends]} {
        puts "views_timing: $port $delay: $ends"
        return error
    }
    set worst {}
    foreach end $ends {
        set clock [$end target_clk]
        if {$clock eq "NULL"} continue
        set slack [$end slack]
        if {![llength $worst] || $slack < [lindex $worst 1]} {
            set start [[[$end path] start_path] arrival]
            set worst [list [get_name $clock] $slack $start [$end data_arrival_time]]
        }
    }
    return $worst
}

set table [open $::env(VIEWS_OUT) w]
puts $table "port direction figure clock ps"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in {clk hclk}} continue
    set direction [get_property [get_ports $port] direction]
    foreach delay {max min} {
        if {$direction eq "input"} {
            set figure [dict get {max latest_in min earliest_in} $delay]
            set worst [worst_path from $port $delay]
        } else {
            set figure [dict get {max latest_out min earliest_out} $delay]
            set worst [worst_path to $port $delay]
        }
        if {![llength $worst] || $worst eq "error"} {
            puts $table "$port $direction $figure [expr {[llength $worst] ? "error" : "none"}] -"
            continue
        }
        lassign $worst clock slack start arrival
        if {$direction eq "output"} {
            set value $arrival
        } elseif {$delay eq "max"} {
            set value [expr {$start + $slack}]
        } else {
            set value [expr {$start - $slack}]
        }
        puts $table "$port $direction $figure $clock [picoseconds $value]"
    }
}
close $table
puts "views_timing: $side $corner written to $::env(VIEWS_OUT)"
