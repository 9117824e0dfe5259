# ==========================================================================
# floorplan.tcl: L-shaped die, macros, rows, pins and power grid
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog $build/synth.v
link_design rdoq

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ==========================================================================
# Core size
# ==========================================================================

# The outline was sized at RTL freeze for the cells of release 1.0 at the
# target utilization (specification, section 10), and stays fixed, so that
# every later release is a drop-in for the chip. The cell area is recorded
# for the utilization check.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $dbu}]
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}

set width   $core_width
set height  $core_height
set notch_w $core_notch_width
set notch_h $core_notch_height

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $width}]
set core_y1 [expr {$core_margin + $height}]
set inner_x [expr {$core_x1 - $notch_w}]
set inner_y [expr {$core_y1 - $notch_h}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]
set die_inner_x [expr {$die_x1 - $notch_w}]
set die_inner_y [expr {$die_y1 - $notch_h}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, L core %.1f um2" $cell_area $macro_area \
    [expr {$width * $height - $notch_w * $notch_h}]]
puts [format "floorplan: core %.3f x %.3f um, notch %.3f x %.3f um" $width $height $notch_w $notch_h]

# ==========================================================================
# Die and rows
# ==========================================================================

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_x1 0 $die_x1 $die_inner_y $die_inner_x $die_inner_y $die_inner_x $die_y1 0 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $inner_y $inner_x $inner_y $inner_x $core_y1 $core_x0 $core_y1]

source $platform/openRoad/make_tracks.tcl

# ==========================================================================
# Scan flops
# ==========================================================================

source $flow_dir/scan_swap.tcl

# ==========================================================================
# Macros
# ==========================================================================

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# A lane's instance path runs up to the first level boundary after the
# point where its SRAM's name differs from those of the other lanes.
proc lane_prefixes {insts} {
    set names [lmap inst $insts {$inst getName}]
    set first [lindex $names 0]
    set shared [string length $first]
    foreach name $names {
        set n 0
        while {$n < [string length $name] && $n < [string length $first] &&
               [string index $name end-$n] eq [string index $first end-$n]} {
            incr n
        }
        set shared [expr {min($shared, $n)}]
    }
    return [lmap name $names {
        string range $name 0 [string first . $name [expr {[string length $name] - $shared}]]
    }]
}

proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [microns $x] [microns $y]
    $inst setPlacementStatus FIRM
}

set coef_rams [instances_of $coef_ram]
set ctx_rams  [instances_of $ctx_ram]
if {[llength $coef_rams] != 3 || [llength $ctx_rams] != 3} {
    error "floorplan: expected three $coef_ram and three $ctx_ram, found [llength $coef_rams] and [llength $ctx_rams]"
}
set lanes [lane_prefixes $coef_rams]

# Each coefficient SRAM stands at the east side of its lane's stripe, on
# the south edge, with its pins (west edge) facing the lane's logic.
set coef_master [[lindex $coef_rams 0] getMaster]
set coef_w [expr {double([$coef_master getWidth]) / $dbu}]
set stripe [expr {$width / 3.0}]
foreach inst $coef_rams index {0 1 2} {
    set x [expr {floor(($core_x0 + ($index + 1) * $stripe - $coef_w) / $site_width) * $site_width}]
    place_macro $inst $x $core_y0 R0
}

# The context SRAMs stand in a row on the north edge, west of the notch,
# lane 2's against the notch. Their pins face west into channels.
set ctx_by_lane {}
foreach lane $lanes {
    foreach inst $ctx_rams {
        if {[string first $lane [$inst getName]] == 0} {
            lappend ctx_by_lane $inst
        }
    }
}
set ctx_master [[lindex $ctx_rams 0] getMaster]
set ctx_w [expr {double([$ctx_master getWidth]) / $dbu}]
set ctx_h [expr {double([$ctx_master getHeight]) / $dbu}]
set x [expr {$inner_x - $ctx_w}]
foreach inst [lreverse $ctx_by_lane] {
    place_macro $inst [expr {floor($x / $site_width) * $site_width}] [expr {$core_y1 - $ctx_h}] R0
    set x [expr {$x - $ctx_channel - $ctx_w}]
}

# Keep-outs: a hard halo around every macro, and a soft blockage over the
# pin channel, where only repair buffers may stand.
foreach inst [concat $coef_rams $ctx_rams] {
    set box [$inst getBBox]
    set halo [microns $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    set channel [odb::dbBlockage_create $block [expr {[$box xMin] - [microns $pin_channel]}] [$box yMin] \
        [expr {[$box xMin] - $halo}] [$box yMax]]
    $channel setSoft
}

# ==========================================================================
# Rows and taps
# ==========================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# ==========================================================================
# Pins
# ==========================================================================

source $flow_dir/pins.tcl

# ==========================================================================
# Power grid
# ==========================================================================

source $flow_dir/pdn.tcl

# The grid must reach every tap and macro before any cell is placed.
check_power_grid -net VDD
check_power_grid -net VSS

# ==========================================================================
# Spare cells
# ==========================================================================

source $flow_dir/spare_cells.tcl

save_design floorplan

# Figures that the later stages and checks read back
set record [open $build/floorplan.txt w]
foreach {name value} [list core_x0 $core_x0 core_y0 $core_y0 core_x1 $core_x1 core_y1 $core_y1 \
        inner_x $inner_x inner_y $inner_y stripe $stripe cell_area $cell_area macro_area $macro_area] {
    puts $record [format "%-12s %s" $name $value]
}
foreach lane $lanes {
    puts $record [format "%-12s %s" lane $lane]
}
close $record
