# ==========================================================================
# path_parts.tcl: split of a timed path into clock and data parts
# ==========================================================================

# Each path is split into the launch clock's insertion delay, clock to
# output, cell and wire delay of the data path, and the capture clock's
# insertion delay. A pin pair within one instance is a cell arc, and a pair
# across instances is a wire. Skew is the capture insertion less the launch
# insertion, and the timer adds the reconvergence credit on top. Times are
# in ps.
proc path_parts {path_end} {
    set points [get_property $path_end points]
    set capture [sta::time_sta_ui [$path_end target_clk_delay]]
    set credit  [sta::time_sta_ui [$path_end check_crpr]]

    # The launch clock pin follows the start point in the path's pins, which
    # run from the end point back to the clock port.
    set start [get_property $path_end startpoint]
    set pins [[$path_end path] pins]
    set launch_pin $start
    foreach pin $pins next [lrange $pins 1 end] {
        if {$next ne "" && [get_full_name $pin] eq [get_full_name $start]} {
            set launch_pin $next
        }
    }
    if {[$path_end min_max] eq "max"} {
        set launch [get_property $launch_pin arrival_max_rise]
    } else {
        set launch [get_property $launch_pin arrival_min_rise]
    }

    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set step [expr {$arrival - $previous_arrival}]
            if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $previous_pin]]} {
                set cell [expr {$cell + $step}]
            } else {
                set wire [expr {$wire + $step}]
            }
        }
        set previous [list $pin $arrival]
    }

    set first [get_property [lindex $points 0] arrival]
    return [list [sta::time_sta_ui [$path_end slack]] $launch [expr {$first - $launch}] $cell $wire $capture \
        [expr {$capture - $launch}] $credit [get_full_name $start] \
        [get_full_name [get_property $path_end endpoint]]]
}

proc report_paths {file title paths} {
    puts $file ""
    puts $file $title
    puts $file [format "%7s %7s %7s %7s %7s %7s %7s %7s  %s" slack launch clk-q cells wires capture skew \
        credit "start / end"]
    foreach path_end $paths {
        lassign [path_parts $path_end] slack launch clock_to_output cell wire capture skew credit start end
        puts $file [format "%7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $slack $launch \
            $clock_to_output $cell $wire $capture $skew $credit $start]
        puts $file [format "%63s  %s" "" $end]
    }
}
