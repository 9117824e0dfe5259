# ==========================================================================
# ci_checks.tcl: constraint, supply and macro checks after global placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $build/global_place.odb
with_output_to_variable sdc_messages {read_sdc $sdc_file}
source $platform/setRC.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set results {}

proc result {name failures} {
    upvar results results
    if {[llength $failures]} {
        lappend results "FAIL $name: [llength $failures]"
        foreach failure [lrange $failures 0 9] {
            lappend results "     $failure"
        }
    } else {
        lappend results "PASS $name"
    }
}

# ==========================================================================
# Constraints
# ==========================================================================

# Every name in the constraints must find its object, and every exception
# must keep something to act on.
set unmatched {}
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-\d+\].*(not found|does nothing|is dropped|matches nothing)} $line]} {
        lappend unmatched [string trim $line]
    }
}
result "constraints match objects" $unmatched

with_output_to_variable setup_messages {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# The spare flip-flops take no clock until an ECO uses one (specification,
# section 16), so their clock pins are left out of the unclocked registers.
# A section of the report that names only spare pins is left out whole.
set sections {}
foreach line [split [string trim $setup_messages] \n] {
    set line [string trim $line]
    if {[string match Warning:* $line] || ![llength $sections]} {
        lappend sections [list $line]
    } elseif {![string match spare_*/CLK $line]} {
        lset sections end [concat [lindex $sections end] [list $line]]
    }
}
set setup_failures {}
foreach section $sections {
    set header [lindex $section 0]
    if {[regexp {unclocked register} $header] && [llength $section] == 1} {
        continue
    }
    lappend setup_failures {*}$section
}
result "no unconstrained endpoint, unclocked register or loop" $setup_failures

# ==========================================================================
# Supply
# ==========================================================================

set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result "every supply pin on its supply net" $unconnected

# ==========================================================================
# Macros
# ==========================================================================

set core [$block getCoreArea]
set rows [lindex [$block getRows] 0]
set site_width [[$rows getSite] getWidth]
set row_height [[$rows getSite] getHeight]

set record [open $build/floorplan.txt]
while {[gets $record line] >= 0} {
    regexp {^(\S+)\s+(\S+)} $line -> name value
    dict set floorplan $name $value
}
close $record
set notch_x [microns [dict get $floorplan inner_x]]
set notch_y [microns [dict get $floorplan inner_y]]

set misplaced {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend misplaced "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend misplaced "$name stands in orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend misplaced "$name leaves the core"
    }
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
        lappend misplaced "$name reaches into the notch"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        lappend misplaced "$name is off the site and row grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first a ax0 ay0 ax1 ay1
        lassign $second b bx0 by0 bx1 by1
        if {$a < $b && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend misplaced "$a overlaps $b"
        }
    }
}
result "macros fixed, on grid, inside the L core and apart" $misplaced

# ==========================================================================
# Summary
# ==========================================================================

set passed [llength [lsearch -all $results PASS*]]
set failed [llength [lsearch -all $results FAIL*]]
lappend results "$passed passed, $failed failed"
set file [open $build/ci_checks.txt w]
puts $file [join $results \n]
close $file
puts [join $results \n]
if {$failed} {
    exit 1
}
