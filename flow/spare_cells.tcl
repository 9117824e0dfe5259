# ==========================================================================
# spare_cells.tcl: spare cell groups for metal-only changes
# ==========================================================================

# Every group stands on two adjacent rows near one point of a regular grid
# over the core. Its logic inputs go to the group's own tie cells and its
# outputs stay open. The cells are locked and marked do-not-touch, so that
# neither the placers nor repair move, size or remove them.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Rows
# ==========================================================================

set spare_spans [dict create]
set spare_orient [dict create]
set site_origin [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set spare_orient [$box yMin] [$row getOrient]
    dict set site_origin [$box yMin] [lindex [$row getOrigin] 0]
    set site_step [[$row getSite] getWidth]
    set row_step  [[$row getSite] getHeight]
}
set row_ys [lsort -integer [dict keys $spare_spans]]

# ==========================================================================
# Keep-outs
# ==========================================================================

# Macros with their halo, every placement blockage (the soft ones too,
# since the pin channels are left to the macro pins' wires), the regions
# and the boxes of the configuration
set macro_boxes {}
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [microns $macro_halo]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach box $spare_keepouts {
    lappend keepouts [lmap value $box {microns $value}]
}

# ==========================================================================
# Free sites
# ==========================================================================

# Taps and end caps are the only placed cells yet.
set taken [dict create]
set design_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        incr design_cells
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc subtract_spans {spans cuts} {
    foreach cut $cuts {
        lassign $cut cut_x0 cut_x1
        set left {}
        foreach span $spans {
            lassign $span x0 x1
            if {$cut_x1 <= $x0 || $cut_x0 >= $x1} {
                lappend left $span
                continue
            }
            if {$cut_x0 > $x0} {
                lappend left [list $x0 $cut_x0]
            }
            if {$cut_x1 < $x1} {
                lappend left [list $cut_x1 $x1]
            }
        }
        set spans $left
    }
    return $spans
}

proc intersect_spans {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
            set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$x1 > $x0} {
                lappend both [list $x0 $x1]
            }
        }
    }
    return $both
}

set free [dict create]
foreach y $row_ys {
    set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$y0 < $y + $row_step && $y1 > $y} {
            lappend cuts [list $x0 $x1]
        }
    }
    dict set free $y [subtract_spans [dict get $spare_spans $y] $cuts]
}

# ==========================================================================
# Group layout
# ==========================================================================

# The cells of a group are shared between its two rows, widest first,
# each onto the row with less width so far.
set members {}
foreach {type cell count} $spare_cells {
    set master [$db findMaster $cell$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no cell $cell$spare_flavour"
    }
    for {set k 0} {$k < $count} {incr k} {
        lappend members [list $type $k $master [$master getWidth]]
    }
}
set layout {0 {} 1 {}}
set used {0 0}
foreach member [lsort -integer -decreasing -index 3 $members] {
    set line [expr {[lindex $used 0] <= [lindex $used 1] ? 0 : 1}]
    dict lappend layout $line [list {*}$member [lindex $used $line]]
    lset used $line [expr {[lindex $used $line] + [lindex $member 3]}]
}
set group_width [expr {max([lindex $used 0], [lindex $used 1])}]

# ==========================================================================
# Grid
# ==========================================================================

# The pitch is an upper bound. Each axis of the core is cut into the
# fewest equal steps no longer than the pitch, and a point stands at the
# centre of every grid box that holds rows or a macro.
set core  [$block getCoreArea]
set pitch [microns $spare_pitch]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x  [expr {double([$core dx]) / $columns}]
set step_y  [expr {double([$core dy]) / $lines}]

proc overlaps_any {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

set points {}
for {set j 0} {$j < $lines} {incr j} {
    set y0 [expr {[$core yMin] + $j * $step_y}]
    set y1 [expr {$y0 + $step_y}]
    for {set i 0} {$i < $columns} {incr i} {
        set x0 [expr {[$core xMin] + $i * $step_x}]
        set x1 [expr {$x0 + $step_x}]
        set in_core [overlaps_any $x0 $y0 $x1 $y1 $macro_boxes]
        foreach y $row_ys {
            if {$in_core || $y >= $y1} {
                break
            }
            if {$y + $row_step > $y0} {
                foreach span [dict get $spare_spans $y] {
                    if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
                        set in_core 1
                        break
                    }
                }
            }
        }
        if {$in_core} {
            lappend points [list [expr {round(($x0 + $x1) / 2.0)}] [expr {round(($y0 + $y1) / 2.0)}]]
        }
    }
}

# ==========================================================================
# Places
# ==========================================================================

# The nearest place, by the group's centre, where both rows are free over
# the group's width. A point on a keep-out or in the notch thus moves to
# the nearest free place beside it.
proc nearest_place {target_x target_y} {
    global row_ys free row_step site_step site_origin group_width
    set best ""
    foreach y $row_ys {
        set distance_y [expr {abs($y + $row_step - $target_y)}]
        if {$best ne "" && $distance_y >= $best} {
            continue
        }
        if {![dict exists $free [expr {$y + $row_step}]]} {
            continue
        }
        set origin [dict get $site_origin $y]
        foreach span [intersect_spans [dict get $free $y] [dict get $free [expr {$y + $row_step}]]] {
            lassign $span x0 x1
            set low  [expr {$origin + int(ceil(double($x0 - $origin) / $site_step)) * $site_step}]
            set high [expr {$origin + int(floor(double($x1 - $group_width - $origin) / $site_step)) * $site_step}]
            if {$high < $low} {
                continue
            }
            set x [expr {$origin + round(double($target_x - $group_width / 2 - $origin) / $site_step) * $site_step}]
            set x [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($x + $group_width / 2 - $target_x) + $distance_y}]
            if {$best eq "" || $distance < $best} {
                set best $distance
                set place [list $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for a group near ($target_x, $target_y)"
    }
    return $place
}

# ==========================================================================
# Groups
# ==========================================================================

set tie_net_of [dict create]
foreach type $spare_tie_high {
    dict set tie_net_of $type hi
}
set spare_insts {}
set tie_nets {}
set moved 0
set largest_shift 0
set group 0
foreach point $points {
    lassign $point target_x target_y
    set on_row 0
    foreach y $row_ys {
        if {$y <= $target_y && $target_y < $y + $row_step} {
            foreach span [dict get $spare_spans $y] {
                if {[lindex $span 0] <= $target_x && $target_x < [lindex $span 1]} {
                    set on_row 1
                }
            }
        }
    }
    if {!$on_row || [overlaps_any $target_x $target_y [expr {$target_x + 1}] [expr {$target_y + 1}] $keepouts]} {
        incr moved
    }
    lassign [nearest_place $target_x $target_y] place_x place_y
    set shift [expr {abs($place_x + $group_width / 2 - $target_x) + abs($place_y + $row_step - $target_y)}]
    set largest_shift [expr {max($largest_shift, $shift)}]
    set prefix [format "spare_g%03d" $group]

    # Cells
    set cells {}
    foreach line {0 1} {
        set y [expr {$place_y + $line * $row_step}]
        foreach member [dict get $layout $line] {
            lassign $member type k master width offset
            set inst [odb::dbInst_create $block $master ${prefix}_${type}_$k]
            $inst setOrient [dict get $spare_orient $y]
            $inst setLocation [expr {$place_x + $offset}] $y
            $inst setPlacementStatus LOCKED
            lappend cells $type $inst
        }
        dict set free $y [subtract_spans [dict get $free $y] [list [list $place_x [expr {$place_x + $group_width}]]]]
    }

    # Tie nets
    set tie_lo [odb::dbNet_create $block ${prefix}_tie_lo]
    set tie_hi [odb::dbNet_create $block ${prefix}_tie_hi]
    foreach {type inst} $cells {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$type eq "tielo" && $pin eq "L"} {
                $iterm connect $tie_lo
            } elseif {$type eq "tiehi" && $pin eq "H"} {
                $iterm connect $tie_hi
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [expr {[dict exists $tie_net_of $type] ? $tie_hi : $tie_lo}]
            }
        }
        lappend spare_insts $inst
    }
    lappend tie_nets $tie_lo $tie_hi
    incr group
}

foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect

# ==========================================================================
# Reach
# ==========================================================================

# Every point of the core lies within half a grid box of its box's point,
# by x and y, and that point's group stands at most the largest shift
# away. Their sum bounds the Manhattan distance to a group's centre.
set reach [expr {(($step_x + $step_y) / 2.0 + $largest_shift) / $dbu}]
puts [format "spares: %d groups, %d cells, pitch %.1f um (grid %.3f x %.3f um), %.2f%% of %d cells, %d moved off keep-outs, reach %.2f um" \
    $group [llength $spare_insts] $spare_pitch [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] \
    [expr {100.0 * [llength $spare_insts] / $design_cells}] $design_cells $moved $reach]
if {$reach > $spare_reach} {
    error [format "spares: the grid reaches %.2f um, over spare_reach %.2f um" $reach $spare_reach]
}
