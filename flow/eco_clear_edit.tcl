# ==========================================================================
# eco_clear_edit.tcl: counter clear cells added to release 1.1
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]
source $build/cones.tcl

# Fillers leave with the start layout's routing untouched, and the final
# stage fills every free site again.
remove_fillers

# Every cell of the start is locked from here on, so that only the new
# cells are placed.
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [$inst getPlacementStatus]
}

# ==========================================================================
# Procedures
# ==========================================================================

set added_cells {}
set touched_nets [dict create]

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

# The database keeps the brackets of a flattened name escaped
proc db_name {name} {
    return [string map {\\\[ \\\[ \\\] \\\] [ \\[ ] \\]} $name]
}

proc find_inst {name} {
    global block
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# Net names end in _net, so that no net shares a name with a cell, which a
# netlist reader refuses
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    touch $net
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_cell {name master connections} {
    global block added_cells
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell [db_name $name]]
    foreach {pin net} $connections {
        connect $inst $pin $net
    }
    lappend added_cells $inst
    return $inst
}

# The net that a port's input buffer drives, or a new buffer for a port
# that nothing read
proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] getFirstOutput] getNet]
        }
    }
    if {[llength [$net getITerms]] != 0} {
        error "eco: port $port has loads but no input buffer"
    }
    set label [string map {[ _ ] {}} $port]
    set buffered [new_net "eco_clear_${label}_buffered"]
    new_cell "eco_clear_${label}_buffer" BUFx2_ASAP7_75t_R [list A $net Y $buffered]
    return $buffered
}

# ==========================================================================
# New registers and their cones
# ==========================================================================

# Nets of the cones: net:N is an inner net, flop:NAME the output of a
# register, port:NAME an input port.
set cone_nets [dict create]
set flop_masters [dict create]
foreach entry $eco_flops {
    lassign $entry name clock neighbour data
    set neighbour_inst [find_inst $neighbour]
    set flop [new_cell $name SDFHx1_ASAP7_75t_L \
        [list CLK [pin_net $neighbour_inst CLK] SE [pin_net $neighbour_inst SE]]]
    set output [new_net "eco_clear_q[llength $added_cells]"]
    connect $flop QN $output
    dict set cone_nets "flop:$name" $output
}

proc cone_net {reference} {
    global cone_nets
    if {![dict exists $cone_nets $reference]} {
        lassign [split $reference :] kind name
        switch $kind {
            net  { set net [new_net "eco_clear_n$name"] }
            flop { set net [pin_net [find_inst $name] QN] }
            port { set net [port_net $name] }
        }
        dict set cone_nets $reference $net
    }
    return [dict get $cone_nets $reference]
}

set index 0
foreach entry $eco_cells {
    lassign $entry master pins
    set connections {}
    foreach {pin reference} $pins {
        lappend connections $pin [cone_net $reference]
    }
    new_cell "eco_clear_cone$index" $master $connections
    incr index
}

foreach entry $eco_flops {
    lassign $entry name clock neighbour data
    connect [find_inst $name] D [cone_net $data]
}
puts "eco: [llength $eco_flops] registers and [llength $eco_cells] cone cells added"

# ==========================================================================
# Counter clear
# ==========================================================================

set clear_flop [find_inst {regs.config_crossing.counters_clear$_SDFF_PP0_}]
set clear_n [pin_net $clear_flop QN]

# The counters as one table of prefixes; every bit takes the clear on its
# data input through one AND gate with the inverted clear.
set counter_groups {
    units_in       {^dispatch\.units_in\\\[\d+\\\]\$}
    beats_dropped  {^dispatch\.beats_dropped\\\[\d+\\\]\$}
    ctus           {^dispatch\.ctus\\\[\d+\\\]\$}
    loads_dropped  {^ctx_load\.loads_dropped\\\[\d+\\\]\$}
    units_out      {^out_merge\.units_out\\\[\d+\\\]\$}
}
set counter_bits 0
set trunk [new_net eco_clear_trunk]
new_cell eco_clear_trunk_buffer BUFx4_ASAP7_75t_R [list A $clear_n Y $trunk]
foreach {group pattern} $counter_groups {
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops] != 32} {
        error "eco: counter $group has [llength $flops] registers, not 32"
    }
    set group_net [new_net "eco_clear_$group"]
    new_cell "eco_clear_${group}_buffer" BUFx4_ASAP7_75t_R [list A $trunk Y $group_net]
    foreach flop $flops {
        set old [pin_net $flop D]
        set gated [new_net "eco_clear_[llength $added_cells]"]
        new_cell "eco_clear_gate[llength $added_cells]" AND2x2_ASAP7_75t_R [list A $old B $group_net Y $gated]
        connect $flop D $gated
        incr counter_bits
    }
}
puts "eco: $counter_bits counter bits take the clear"

# UNITS_OUT sits behind a clock gate, which must open for the clear
set gate [find_inst out_merge.u_units_out_gate.icg]
set enable [pin_net $gate ENA]
set clear [new_net eco_clear_positive]
new_cell eco_clear_inverter INVx1_ASAP7_75t_R [list A $trunk Y $clear]
set opened [new_net eco_clear_gate_enable]
new_cell eco_clear_gate_or OR2x2_ASAP7_75t_R [list A $enable B $clear Y $opened]
connect $gate ENA $opened

# ==========================================================================
# Read data
# ==========================================================================

# ID bit 4 (the revision) and STATUS bit 0, which now covers the copies
# awaited after a clear, are ORed into the read multiplexer's output ahead
# of the port buffers.
proc flop_qn {name} {
    return [pin_net [find_inst $name] QN]
}
set word {}
for {set bit 0} {$bit < 10} {incr bit} {
    lappend word [flop_qn "regs.access_word\[$bit\]\$_SDFFE_PP0P_"]
}
set high_a    [new_net eco_clear_word_high_a]
set high_b    [new_net eco_clear_word_high_b]
set valid     [new_net eco_clear_access_valid]
set read_low  [new_net eco_clear_read_low]
set id_read   [new_net eco_clear_id_read]
set word_one  [new_net eco_clear_word_one]
set awaiting  [new_net eco_clear_awaiting]
set status    [new_net eco_clear_status_read]
new_cell eco_clear_word_high_a AND4x1_ASAP7_75t_R \
    [list A [lindex $word 9] B [lindex $word 8] C [lindex $word 7] D [lindex $word 6] Y $high_a]
new_cell eco_clear_word_high_b AND4x1_ASAP7_75t_R \
    [list A [lindex $word 5] B [lindex $word 4] C [lindex $word 3] D [lindex $word 2] Y $high_b]
new_cell eco_clear_access_valid INVx1_ASAP7_75t_R [list A [flop_qn {regs.access_valid$_SDFF_PP0_}] Y $valid]
new_cell eco_clear_read_low AND4x1_ASAP7_75t_R \
    [list A $high_a B $high_b C $valid D [flop_qn {regs.access_write$_SDFFE_PP0P_}] Y $read_low]
new_cell eco_clear_id_read AND3x1_ASAP7_75t_R \
    [list A $read_low B [lindex $word 1] C [lindex $word 0] Y $id_read]
new_cell eco_clear_word_one INVx1_ASAP7_75t_R [list A [lindex $word 1] Y $word_one]
new_cell eco_clear_awaiting NAND2x1_ASAP7_75t_R \
    [list A [dict get $cone_nets {flop:regs.config_crossing.clear_wait[0]$_SDFFE_PP0P_}] \
          B [dict get $cone_nets {flop:regs.config_crossing.clear_wait[1]$_SDFFE_PP0P_}] Y $awaiting]
new_cell eco_clear_status_read AND4x1_ASAP7_75t_R \
    [list A $read_low B $word_one C [lindex $word 0] D $awaiting Y $status]

foreach {bit term} [list 4 $id_read 0 $status] {
    set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
    set buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "eco: ahb_hrdata\[$bit\] has no output buffer"
    }
    set old [pin_net $buffer A]
    set merged [new_net "eco_clear_read_data$bit"]
    new_cell "eco_clear_read_data$bit" OR2x2_ASAP7_75t_R [list A $old B $term Y $merged]
    connect $buffer A $merged
}

# ==========================================================================
# Scan
# ==========================================================================

# Each new register goes into the chain behind its neighbour: it takes
# the scan input of the neighbour's successor, and feeds that successor.
proc scan_next {start} {
    set nets [list $start]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                return [list port $bterm $net]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list flop $iterm $net]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    error "eco: no scan load after net [$start getName]"
}

proc scan_successor {flop} {
    return [scan_next [pin_net $flop QN]]
}

set previous [dict create]
foreach entry $eco_flops {
    lassign $entry name clock neighbour data
    set flop [find_inst $name]
    if {[dict exists $previous $neighbour]} {
        set after [dict get $previous $neighbour]
    } else {
        set after [find_inst $neighbour]
    }
    lassign [scan_successor $after] kind term net
    if {$kind eq "port"} {
        error "eco: $neighbour ends its chain; a new register would end it instead"
    }
    connect $flop SI $net
    $term disconnect
    $term connect [pin_net $flop QN]
    touch $net
    dict set previous $neighbour $flop
}

# ==========================================================================
# Placement
# ==========================================================================

# Each new cell starts at the centre of the cells that drive its inputs
# and load its outputs, in a few rounds for cells that see only new cells,
# and is then legalized beside that point with every start cell locked.
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {$pin in {SE CLK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$iterm isInputSignal] == [$other isInputSignal]} {
                    continue
                }
                set name [$neighbour getName]
                if {[dict exists $start_cells $name] || [dict exists $placed $name]} {
                    lassign [$neighbour getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            foreach bterm [$net getBTerms] {
                lassign [$bterm getFirstPinLocation] found x y
                if {$found} {
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
if {[dict size $placed] != [llength $added_cells]} {
    error "eco: [expr {[llength $added_cells] - [dict size $placed]}] new cells found no place"
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] ne "NONE"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [dict get $start_cells $name]
    }
}
check_placement

# ==========================================================================
# Chains
# ==========================================================================

# The chain figures that the scan shift and the layout checks read, walked
# from each scan input to its output. Clocks come from the start's record.
set clocks [dict create]
set file [open $::env(ECO_START_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    dict set clocks [lindex $line 0] [lindex $line 1]
}
close $file

set record [open $build/scan_chains_cts.txt w]
puts $record [format "%-6s %-6s %6s  %s" chain clock flops last]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops 0
    lassign [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]] kind term net
    while {$kind eq "flop"} {
        set last [$term getInst]
        incr flops
        lassign [scan_next [pin_net $last QN]] kind term net
    }
    if {[$term getName] ne "scan_out\[$chain\]"} {
        error "eco: chain $chain ends at [$term getName]"
    }
    puts $record [format "%-6s %-6s %6d  %s" $chain [dict get $clocks $chain] $flops [$last getName]]
}
close $record

# ==========================================================================
# Records
# ==========================================================================

set record [open $build/eco_cells.txt w]
foreach inst $added_cells {
    lassign [$inst getLocation] x y
    puts $record [format "%-60s %-22s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $record
set record [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $record $name
}
close $record
puts "eco: [llength $added_cells] cells added, [dict size $touched_nets] nets touched"

save_design eco_edit

# Paths through the new cells on estimated wires. The constraints are read
# again, since their crossing lists are found by register name.
read_sdc $sdc_file
estimate_parasitics -placement
report_stage eco_edit
report_checks -through [get_pins eco_clear*/*] -path_delay max -scene slow -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $build/eco_edit_paths.txt
report_checks -through [get_pins eco_clear*/*] -path_delay min -scene fast -format full_clock_expanded \
    -digits 1 >> $build/eco_edit_paths.txt
report_checks -to [get_pins {regs.config_crossing.*clear*/D}] -path_delay min -scene fast -digits 1 \
    >> $build/eco_edit_paths.txt
