# ==========================================================================
# pins.tcl: ports placed by interface on the die edges
# ==========================================================================

# Ports are spread evenly over a stretch of one edge, in bus order, each on
# a track of its layer and reaching into the die from the edge. The inner
# corner of the notch keeps pin_corner_gap free on both of its edges.
proc spread {ports layer_name x0 y0 x1 y1 inward} {
    global pin_depth
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set grid [$block findTrackGrid $layer]
    if {$y0 == $y1} {
        set tracks [$grid getGridX]
        set size [list $width $pin_depth]
    } else {
        set tracks [$grid getGridY]
        set size [list $pin_depth $width]
    }
    set origin [expr {double([lindex $tracks 0]) / $dbu}]
    set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
    lassign $inward in_x in_y

    set count [llength $ports]
    set index 0
    foreach port $ports {
        set share [expr {($index + 0.5) / $count}]
        set x [expr {$x0 + $share * ($x1 - $x0) + $in_x * $pin_depth / 2}]
        set y [expr {$y0 + $share * ($y1 - $y0) + $in_y * $pin_depth / 2}]
        if {$y0 == $y1} {
            set x [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
        } else {
            set y [expr {$origin + round(($y - $origin) / $pitch) * $pitch}]
        }
        place_pin -pin_name $port -layer $layer_name -location [list $x $y] -pin_size $size
        incr index
    }
}

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && [lsearch -exact $found $name] < 0 &&
                [[$bterm getNet] getSigType] ni {POWER GROUND}} {
                lappend found $name
            }
        }
    }
    return [lsort -dictionary $found]
}

# West edge: coefficient input
spread [ports_like coef_*] $pin_layer_across \
    0 $pin_end_gap 0 [expr {$die_y1 - $pin_end_gap}] {1 0}

# Horizontal inner edge of the notch: level output
spread [ports_like lvl_*] $pin_layer_along \
    [expr {$die_inner_x + $pin_corner_gap}] $die_inner_y [expr {$die_x1 - $pin_end_gap}] $die_inner_y {0 -1}

# Vertical inner edge of the notch: context-table input
spread [ports_like ctx_*] $pin_layer_across \
    $die_inner_x [expr {$die_inner_y + $pin_corner_gap}] $die_inner_x [expr {$die_y1 - $pin_end_gap}] {-1 0}

# South edge, west to east: fabric side, scan inputs, compute clock and
# reset, scan outputs and test, cost output. The coefficient SRAMs stand on
# this edge, so the stretches under them (and their halos) hold no pin: a
# pin there reaches its logic only over the macro, and the cost bus routed
# so crowded the horizontal tracks at lane 1's SRAM corners.
set south [concat \
    [ports_like {hclk hrst_n ahb_*}] \
    [ports_like scan_in*] \
    [ports_like {clk rst_n}] \
    [ports_like {scan_out* scan_en test_mode}] \
    [ports_like cost_*]]

set south_x0 $pin_end_gap
set south_x1 [expr {$die_x1 - $pin_end_gap}]
set taken {}
foreach inst [instances_of $coef_ram] {
    set box [$inst getBBox]
    lappend taken [list [expr {double([$box xMin]) / $dbu - $pin_macro_gap}] \
        [expr {double([$box xMax]) / $dbu + $pin_macro_gap}]]
}
set stretches {}
set x $south_x0
foreach span [lsort -real -index 0 $taken] {
    lassign $span from to
    if {$from > $x} {
        lappend stretches [list $x [expr {min($from, $south_x1)}]]
    }
    set x [expr {max($x, $to)}]
}
if {$x < $south_x1} {
    lappend stretches [list $x $south_x1]
}

# The ports are dealt out over the free stretches in proportion to their
# lengths, keeping the west-to-east order.
set free 0.0
foreach stretch $stretches {
    set free [expr {$free + [lindex $stretch 1] - [lindex $stretch 0]}]
}
set start 0.0
set first 0
foreach stretch $stretches {
    lassign $stretch from to
    set end [expr {$start + $to - $from}]
    set last [expr {int(round($end / $free * [llength $south]))}]
    if {$last > $first} {
        spread [lrange $south $first [expr {$last - 1}]] $pin_layer_along $from 0 $to 0 {0 1}
    }
    set first $last
    set start $end
}
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact [concat [ports_like {coef_* lvl_* ctx_*}] $south] [$bterm getName]] < 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins: no edge for [join $unplaced {, }]"
}
