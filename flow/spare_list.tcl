# ==========================================================================
# spare_list.tcl: list of the spare cells for later changes
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

set odb_file $build/final.odb
if {[info exists ::env(SPARE_ODB)]} {
    set odb_file $::env(SPARE_ODB)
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
# List
# ==========================================================================

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g(\d+))_([a-z0-9]+)_\d+$} [$inst getName] -> group number type]} {
        lappend spares [list [$inst getName] $inst $group $number $type]
    }
}
if {![llength $spares]} {
    error "spare list: $odb_file holds no spare cells"
}

file mkdir $build/views
set list_file $build/views/rdoq_spares.txt
set out [open $list_file w]
puts $out [format "%-22s %-22s %-6s %5s %9s %9s %-6s %s" instance master type group x_um y_um orient state]
set free_count 0
set groups {}
foreach entry [lsort -dictionary -index 0 $spares] {
    lassign $entry name inst group number type
    lassign [$inst getLocation] x y
    set state [expr {[spare_free $inst $group] ? "free" : "used"}]
    if {$state eq "free"} {
        incr free_count
    }
    dict set groups $group 1
    puts $out [format "%-22s %-22s %-6s %5d %9.3f %9.3f %-6s %s" $name [[$inst getMaster] getName] $type \
        [scan $number %d] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $state]
}
close $out
puts "spare list: [llength $spares] cells in [dict size $groups] groups, $free_count free, in $list_file"
