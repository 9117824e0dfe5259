# ==========================================================================
# eco_reach.tcl: ports whose paths pass a net that the ECO changed
# ==========================================================================

# Run in the layout tool with BUILD_DIR on a routed build folder, once on
# the ECO's layout and once on its start, because a change can also slow a
# start's worst path below another one. A port counts as reached when its
# worst setup or hold path, at either corner, passes a net of ECO_NETS (the
# nets whose pins or wires changed, scripts/def_net_changes.py), or starts
# or ends at a register whose clock leaf net is one of them. The list goes
# to REACH_OUT.
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
load_design final
read_spef $build/extracted.spef
set block [ord::get_db_block]

set file [open $::env(ECO_NETS)]
set touched [dict create]
foreach name [split [string trim [read $file]] \n] {
    dict set touched [string map {\\ {}} $name] 1
}
close $file

proc net_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return ""
    }
    return [string map {\\ {}} [get_full_name $net]]
}

# A path's nets, and the clock leaf nets of its end registers
proc path_hits {path} {
    global touched
    set points [get_property $path points]
    set pins [lmap point $points {get_property $point pin}]
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_property $cell is_sequential]} {
            foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
                lappend pins $clock_pin
            }
        }
    }
    foreach pin $pins {
        set name [net_of $pin]
        if {$name ne "" && [dict exists $touched $name]} {
            return $name
        }
    }
    return ""
}

set out [open $::env(REACH_OUT) w]
set reached 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set hit ""
    foreach {delay scene} {max slow min fast max fast min slow} {
        if {[get_property $port direction] eq "input"} {
            set paths [find_timing_paths -from $port -path_delay $delay -scenes $scene]
        } else {
            set paths [find_timing_paths -to $port -path_delay $delay -scenes $scene]
        }
        foreach path $paths {
            set hit [path_hits $path]
            if {$hit ne ""} {
                break
            }
        }
        if {$hit ne ""} {
            break
        }
    }
    if {$hit ne ""} {
        puts $out "$name $hit"
        incr reached
    }
}
close $out
puts "eco reach: $reached ports pass a changed net"
