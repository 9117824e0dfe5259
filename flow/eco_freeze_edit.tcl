# ==========================================================================
# eco_freeze_edit.tcl: counter freeze wired from spare cells
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source $flow_dir/stage_reports.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
if {[file exists $tool_settings]} {
    source $tool_settings
}
read_sdc $sdc_file
source $platform/setRC.tcl
set block [ord::get_db_block]

# Nothing is placed, moved or resized here: the change only connects pins
# of cells that the start layout already holds.
set start_cells [dict create]
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# ==========================================================================
# Procedures
# ==========================================================================

set touched_nets [dict create]
set used_spares {}

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] $net
    }
}

# Names are matched without the escapes that the database keeps
proc find_one {pattern} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] instances match $pattern, not one"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
    if {![string match $pattern [master_of $inst]]} {
        error "eco: $what is [$inst getName] of [master_of $inst], not $pattern"
    }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no cell driver"
}

# Input pins of a net, as a list of instance and pin pairs
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    return $loads
}

proc output_net {inst} {
    set iterm [$inst getFirstOutput]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName] drives nothing"
    }
    return [$iterm getNet]
}

# Cells of one type among the loads of a net
proc loads_of_type {net pattern} {
    set found {}
    foreach load [loads_of $net] {
        lassign $load inst pin
        if {[string match $pattern [master_of $inst]]} {
            lappend found $load
        }
    }
    return $found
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

# Net names end in _net, so that no net shares a name with a cell, which a
# netlist reader refuses
proc new_net {name} {
    global block
    set net [odb::dbNet_create $block eco_freeze_${name}_net]
    touch $net
    return $net
}

# The first free spare of a type in a group. A spare is free while no
# output is connected and every input is still on its group's tie nets.
# Do-not-touch is cleared on the cell and its tie nets, since the database
# refuses to disconnect a pin of a do-not-touch net, and set again at the
# end on what stays unused.
proc take_spare {group type} {
    global block used_spares
    set prefix [format "spare_g%03d_%s_" $group $type]
    set names {}
    foreach inst [$block getInsts] {
        if {[string match ${prefix}* [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    foreach name [lsort -dictionary $names] {
        if {[lsearch -exact $used_spares $name] >= 0} {
            continue
        }
        set inst [$block findInst $name]
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" ||
                    ![string match [format "spare_g%03d_tie_*" $group] [$net getName]])} {
                set free 0
            }
        }
        if {$free} {
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal]} {
                    $net setDoNotTouch 0
                    touch $net
                    $iterm disconnect
                }
            }
            lappend used_spares [$inst getName]
            return $inst
        }
    }
    error "eco: group $group has no free spare of type $type"
}

# A spare gate with its pins connected
proc spare_gate {group type connections} {
    set inst [take_spare $group $type]
    foreach {pin net} $connections {
        connect $inst $pin $net
    }
    return $inst
}

# The buffer ahead of an output port that the read data enters, and the
# inverter that drives it: the port's buffers are walked back to the first
# cell that is not a buffer, which must be an inverter.
proc read_data_end {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    set buffer [driver_of $net]
    expect_master $buffer BUF* "the buffer of $port"
    set driver [driver_of [pin_net $buffer A]]
    while {[string match BUF* [master_of $driver]]} {
        set buffer $driver
        set driver [driver_of [pin_net $buffer A]]
    }
    expect_master $driver INV* "the cell ahead of the buffers of $port"
    return [list $buffer $driver]
}

# The read data inverter leaves the path: its output pin is opened, as a
# spare's is, and its net goes.
proc open_output {inst} {
    set iterm [$inst getFirstOutput]
    set net [$iterm getNet]
    $iterm disconnect
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "eco: [$net getName] still has pins once [$inst getName] left it"
    }
    dict unset ::touched_nets [$net getName]
    odb::dbNet_destroy $net
}

# ==========================================================================
# Nets of the start found by query
# ==========================================================================

# Counter crossing: the toggle compare and its three loads
set acknowledge [find_one {regs.counter_crossing.acknowledge$*}]
set request_seen [find_one {regs.counter_crossing.request_sync.stage_second$*}]
set compare {}
foreach load [loads_of_type [pin_net $acknowledge QN] XOR2*] {
    set inst [lindex $load 0]
    foreach other [loads_of_type [pin_net $request_seen QN] XOR2*] {
        if {[lindex $other 0] eq $inst} {
            lappend compare $inst
        }
    }
}
if {[llength $compare] != 1} {
    error "eco: [llength $compare] XOR gates compare the counter request and acknowledge"
}
set differ [output_net [lindex $compare 0]]

set load_term {}
set count_term {}
set differ_inverter {}
foreach load [loads_of $differ] {
    lassign $load inst pin
    switch -glob -- "[master_of $inst] [$inst getName]" {
        "AND3* regs.counter_crossing.*" { lappend load_term $load }
        "AND4* regs.config_crossing.*"  { lappend count_term $load }
        "INV*"                          { lappend differ_inverter $inst }
        default { error "eco: unexpected load [$inst getName]/$pin of the toggle compare" }
    }
}
if {[llength $load_term] != 1 || [llength $count_term] != 1 || [llength $differ_inverter] != 1} {
    error "eco: the toggle compare feeds [llength $load_term] load terms, [llength $count_term] count terms\
           and [llength $differ_inverter] inverters, not one each"
}
set same [output_net [lindex $differ_inverter 0]]
set hold_term [loads_of $same]
if {[llength $hold_term] != 1 || ![string match AND3* [master_of [lindex $hold_term 0 0]]]} {
    error "eco: the inverted toggle compare does not feed one AND3 hold term"
}

# CTRL write: the data multiplexer of SDH pairs the write enable with the
# buffered write data bit 0, its inverse with SDH, and takes the inverted
# reset on C.
set sdh [find_one {regs.ctrl_sdh$*}]
set sdh_next [driver_of [pin_net $sdh D]]
expect_master $sdh_next AO221* "the data input of ctrl_sdh"
set data_zero [lmap load [loads_of_type [[$block findBTerm {ahb_hwdata[0]}] getNet] BUF*] {output_net [lindex $load 0]}]
if {[llength $data_zero] != 1} {
    error "eco: ahb_hwdata\[0\] has [llength $data_zero] input buffers, not one"
}
set pairs {{A1 A2} {A2 A1} {B1 B2} {B2 B1}}
set write_enable NULL
foreach pair $pairs {
    lassign $pair pin other
    if {[pin_net $sdh_next $pin] eq [lindex $data_zero 0]} {
        set write_enable [pin_net $sdh_next $other]
        set data_pair [string index $pin 0]
    }
}
if {$write_enable eq "NULL"} {
    error "eco: the data input of ctrl_sdh takes no write data bit 0"
}
set hold_pair [expr {$data_pair eq "A" ? "B" : "A"}]
set write_hold NULL
foreach pin [list ${hold_pair}1 ${hold_pair}2] {
    set driver [driver_of [pin_net $sdh_next $pin]]
    if {[string match INV* [master_of $driver]] && [pin_net $driver A] eq $write_enable} {
        set write_hold [pin_net $sdh_next $pin]
    }
}
if {$write_hold eq "NULL"} {
    error "eco: the hold pair of ctrl_sdh takes no inverted write enable"
}
set reset_low [pin_net $sdh_next C]
expect_master [driver_of $reset_low] INV* "the reset input of ctrl_sdh"

# Read side: access registers, the read qualifier, word bit 0 and the
# selects of CTRL (word bits 9 to 1 zero) and ID (that select with word
# bit 0 zero)
proc flop_qn {pattern} {
    return [pin_net [find_one $pattern] QN]
}
set valid_low [flop_qn {regs.access_valid$*}]
set write_low [flop_qn {regs.access_write$*}]
set word_low {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend word_low [flop_qn "regs.access_word\\\[$bit\\\]\$*"]
}

set read {}
foreach load [loads_of_type $valid_low NOR2*] {
    set inst [lindex $load 0]
    foreach pin {A B} {
        set driver [driver_of [pin_net $inst $pin]]
        if {[string match INV* [master_of $driver]] && [pin_net $driver A] eq $write_low} {
            lappend read [output_net $inst]
        }
    }
}
if {[llength $read] != 1} {
    error "eco: [llength $read] read qualifiers, not one"
}
set read [lindex $read 0]

set word_zero [lmap load [loads_of_type [lindex $word_low 0] INV*] {output_net [lindex $load 0]}]
if {[llength $word_zero] != 1} {
    error "eco: word bit 0 has [llength $word_zero] inverters, not one"
}

proc select_of {pattern inputs} {
    set found {}
    foreach load [loads_of_type [lindex $inputs 0] $pattern] {
        set inst [lindex $load 0]
        set nets [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
        set all 1
        foreach input $inputs {
            if {[lsearch -exact $nets $input] < 0} {
                set all 0
            }
        }
        if {$all} {
            lappend found [output_net $inst]
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] $pattern selects of the access word, not one"
    }
    return [lindex $found 0]
}
set ctrl_select [select_of AND4* [lrange $word_low 1 3]]
set id_select   [select_of AND2* [list [lindex $word_low 0] $ctrl_select]]

# ==========================================================================
# FREEZE register
# ==========================================================================

# Plan of the specification, section 17.4: port buffer in group 2, the
# register and its write logic in group 26 beside ctrl_sdh, the read terms
# in groups 26 and 14, and the load enable in group 52 beside the crossing.
set write_data [[$block findBTerm {ahb_hwdata[2]}] getNet]
if {[llength [$write_data getITerms]]} {
    error "eco: ahb_hwdata\[2\] is read already"
}
set data_two [new_net write_data2]
spare_gate 2 buf [list A $write_data Y $data_two]

set freeze [take_spare 26 sdfh]
set freeze_low [new_net freeze_low]
set freeze_high [new_net freeze]
set freeze_hold [new_net freeze_next_low]
set freeze_next [new_net freeze_next]
connect $freeze QN $freeze_low
spare_gate 26 inv [list A $freeze_low Y $freeze_high]
spare_gate 26 aoi22 [list A1 $write_enable A2 $data_two B1 $write_hold B2 $freeze_high Y $freeze_hold]
spare_gate 26 nor2 [list A $freeze_hold B $reset_low Y $freeze_next]
connect $freeze D $freeze_next
connect $freeze CLK [pin_net $sdh CLK]
puts "eco: FREEZE clocked from [[pin_net $sdh CLK] getName]"

# ==========================================================================
# Copies' load enable and the count of awaited copies
# ==========================================================================

set freeze_far [new_net freeze_crossing]
set arrived [new_net arrived]
set arrived_low [new_net arrived_low]
spare_gate 52 inv [list A $freeze_low Y $freeze_far]
spare_gate 52 nor2 [list A $same B $freeze_far Y $arrived]
spare_gate 52 inv [list A $arrived Y $arrived_low]
connect [lindex $load_term 0 0] [lindex $load_term 0 1] $arrived
connect [lindex $count_term 0 0] [lindex $count_term 0 1] $arrived
connect [lindex $hold_term 0 0] [lindex $hold_term 0 1] $arrived_low

# ==========================================================================
# Read data
# ==========================================================================

# Bit 2 ORs CTRL's FREEZE into the read data, bit 4 drops ID's term and
# bit 5 takes it, so that ID reads revision 2.
lassign [read_data_end {ahb_hrdata[2]}] buffer inverter
set data_low [pin_net $inverter A]
set ctrl_read_low [new_net ctrl_read_low]
set freeze_word_low [new_net freeze_word_low]
set read_two [new_net read_data2]
spare_gate 26 nand2 [list A $ctrl_select B $read Y $ctrl_read_low]
spare_gate 26 nand2 [list A [lindex $word_zero 0] B $freeze_high Y $freeze_word_low]
spare_gate 14 oai22 [list A1 $ctrl_read_low A2 $freeze_word_low B1 $data_low B2 $data_low Y $read_two]
connect $buffer A $read_two
open_output $inverter

lassign [read_data_end {ahb_hrdata[4]}] buffer inverter
set read_four [new_net read_data4]
spare_gate 14 nor2 [list A [pin_net $inverter A] B $id_select Y $read_four]
connect $buffer A $read_four
open_output $inverter

# The inverted ID read exists already, as the NAND2 of the ID select and
# the read qualifier that feeds the ID term of bit 4.
set id_read_low {}
foreach load [loads_of_type $id_select NAND2*] {
    set inst [lindex $load 0]
    set other [expr {[lindex $load 1] eq "A" ? "B" : "A"}]
    if {[pin_net $inst $other] eq $read} {
        lappend id_read_low [output_net $inst]
    }
}
if {[llength $id_read_low] != 1} {
    error "eco: [llength $id_read_low] inverted ID reads, not one"
}
lassign [read_data_end {ahb_hrdata[5]}] buffer inverter
set read_five [new_net read_data5]
spare_gate 14 nand2 [list A [pin_net $inverter A] B [lindex $id_read_low 0] Y $read_five]
connect $buffer A $read_five
open_output $inverter

# ==========================================================================
# Scan
# ==========================================================================

# FREEZE follows ctrl_sdh in chain 47: it takes the scan input of
# ctrl_sdh's successor and feeds that successor.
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
            set master [master_of $inst]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                return [list flop $iterm $net]
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} $master] && [[$inst getFirstOutput] getNet] ne "NULL"
                    && ![string match spare_* [$inst getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            }
        }
    }
    error "eco: no scan load after net [$start getName]"
}

lassign [scan_next [pin_net $sdh QN]] kind term net
if {$kind ne "flop"} {
    error "eco: ctrl_sdh ends its chain"
}
set successor [$term getInst]
connect $freeze SI $net
connect $freeze SE [pin_net $sdh SE]
connect [$term getInst] SI $freeze_low
puts "eco: FREEZE stitched between [$sdh getName] and [$successor getName]"

# Chain record, walked from each scan input to its output, with the clocks
# of the start's record
set clocks [dict create]
set file [open $::env(ECO_START_CHAINS)]
gets $file
while {[gets $file line] >= 0} {
    dict set clocks [lindex $line 0] [lindex $line 1]
}
close $file

set record [open $build/scan_chains_cts.txt w]
puts $record [format "%-6s %-6s %6s  %s" chain clock flops last]
for {set chain 0} {$chain < [dict size $clocks]} {incr chain} {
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
# Spares and records
# ==========================================================================

# What stays unused is do-not-touch again, tie nets included
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $used_spares [$inst getName]] < 0} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

set file [open $::env(ECO_SPARES)]
set planned [lsort [lmap line [split [read $file] \n] {
    expr {[string trim $line] eq "" || [string match #* $line] ? [continue] : [string trim $line]}}]]
close $file
set record [open $build/spare_used.txt w]
puts $record "# Spares that the counter freeze uses, one instance a line"
foreach name [lsort $used_spares] {
    puts $record $name
}
close $record
if {$planned ne [lsort $used_spares]} {
    error "eco: the spares used differ from the list in $::env(ECO_SPARES)"
}

# The start's cells stand as they stood
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $start_cells $name] ||
            [dict get $start_cells $name] ne [list [master_of $inst] $x $y [$inst getOrient]]} {
        error "eco: $name was added, moved or resized"
    }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
    error "eco: cells were removed"
}

set record [open $build/eco_nets.txt w]
foreach name [lsort [dict keys $touched_nets]] {
    puts $record $name
}
close $record
puts "eco: [llength $used_spares] spares used, [dict size $touched_nets] nets touched"

save_design eco_edit

# Paths through the used spares on estimated wires
estimate_parasitics -placement
report_stage eco_edit
set spare_pins [get_pins -of_objects [get_cells $used_spares]]
report_checks -through $spare_pins -path_delay max -scene slow -format full_clock_expanded \
    -fields {slew cap} -digits 1 > $build/eco_edit_paths.txt
report_checks -through $spare_pins -path_delay min -scene fast -format full_clock_expanded \
    -digits 1 >> $build/eco_edit_paths.txt
