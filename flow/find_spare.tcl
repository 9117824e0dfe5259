# ==========================================================================
# find_spare.tcl: nearest free spare cell of a type
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file $build/final.odb
if {[info exists ::env(SPARE_ODB)]} {
    set odb_file $::env(SPARE_ODB)
}
foreach name {SPARE_TYPE SPARE_AT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "find spare: set $name, such as SPARE_TYPE=nand2 SPARE_AT=\"120 80\""
    }
}
set wanted $::env(SPARE_TYPE)
lassign $::env(SPARE_AT) at_x at_y
if {![string is double -strict $at_x] || ![string is double -strict $at_y]} {
    error "find spare: SPARE_AT must be two numbers in um, not '$::env(SPARE_AT)'"
}

read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A spare is free while no output is connected and every input is still on
# its group's tie nets. A tie cell is free while its net stays in its group.
proc spare_free {inst group} {
    set ties [list ${group}_tie_lo ${group}_tie_hi]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                continue
            }
            if {[[$inst getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW} || [$net getName] ni $ties} {
                return 0
            }
            foreach load [$net getITerms] {
                if {[string first ${group}_ [[$load getInst] getName]] != 0} {
                    return 0
                }
            }
            if {[llength [$net getBTerms]]} {
                return 0
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL" || [$net getName] ni $ties} {
                return 0
            }
        }
    }
    return 1
}

# ==========================================================================
# Search
# ==========================================================================

set types {}
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group type]} {
        continue
    }
    dict set types $type 1
    if {$type ne $wanted || ![spare_free $inst $group]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set found [list $inst $x $y]
    }
}
if {![dict exists $types $wanted]} {
    error "find spare: no spare type '$wanted' in $odb_file, only [lsort [dict keys $types]]"
}
if {$best eq ""} {
    error "find spare: no free $wanted is left in $odb_file"
}

lassign $found inst x y
puts [format "find spare: %s (%s) centred at %.3f %.3f um, %s, %.2f um from %.3f %.3f" [$inst getName] \
    [[$inst getMaster] getName] $x $y [$inst getOrient] $best $at_x $at_y]
