# ==========================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==========================================================================

# Every scan flop is traced to the port of its clock, through clock gates,
# buffers and inverters. The clk flops are taken in groups by the clock gate
# that drives them, the groups in the order of a serpentine over their
# centres and each group's flops along a serpentine of their own, and the
# whole order is cut into chains of equal length. A chain then crosses from
# one gate's branch of the tree to another's about once for each gate: in
# release 1.2, stitched by location alone, 1,324 scan inputs needed hold
# cells for such a crossing. The hclk flops take chain scan_hclk_chain.
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Port nets of chain ends. A scan output is cut off its tie-off driver,
# which is removed once nothing else reads it.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc cut_output {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {[set driver [driver_of $net]] ne "NULL" && [llength [$net getITerms]] == 1} {
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else { continue }
        }]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        if {[llength $inputs] != 1} {
            return
        }
        set net [lindex $inputs 0]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return
        }
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# ==========================================================================
# Flops by clock
# ==========================================================================

# Spare flops (spare_*) stay off the chains, with their clock tied low.
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
    if {$clock ni {clk hclk}} {
        error "scan: [llength [dict get $domains $clock]] flops are clocked from '$clock', not clk or hclk"
    }
}

set hclk_flops [expr {[dict exists $domains hclk] ? [dict get $domains hclk] : {}}]
set clk_flops  [expr {[dict exists $domains clk] ? [dict get $domains clk] : {}}]
set clk_chains [expr {$scan_chains - 1}]
if {[llength $hclk_flops] > $scan_chain_limit} {
    error "scan: [llength $hclk_flops] hclk flops do not fit one chain"
}
if {[llength $clk_flops] > $clk_chains * $scan_chain_limit} {
    error "scan: [llength $clk_flops] clk flops do not fit $clk_chains chains"
}

# ==========================================================================
# Order and cut
# ==========================================================================

set band [microns 10.0]

proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port. Such a flop trades places with the one before it.
proc settle_end {chain} {
    set last [lindex $chain end]
    if {![string match *stage_first* [$last getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *stage_first* [[lindex $chain $index] getName]]} {
            set other [lindex $chain $index]
            set chain [lreplace $chain $index $index]
            return [linsert $chain end $other]
        }
    }
    error "scan: a chain holds only synchronizer first stages"
}

# The clock gate that drives a flop, or none
proc clock_gate {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set groups [dict create]
foreach inst $clk_flops {
    dict lappend groups [clock_gate [$inst findITerm CLK]] $inst
}
set centres {}
set group_band [microns 20.0]
dict for {gate flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $flops]}]
    set y [expr {$sum_y / [llength $flops]}]
    set row [expr {$y / $group_band}]
    lappend centres [list $row [expr {$row % 2 ? -$x : $x}] $gate]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    lappend ordered {*}[serpentine [dict get $groups [lindex $item 2]] $band]
}

set chains {}
set count [llength $ordered]
set chain_index 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain == $scan_hclk_chain} {
        lappend chains $chain hclk [settle_end [serpentine $hclk_flops $band]]
        continue
    }
    set first [expr {$count * $chain_index / $clk_chains}]
    set last [expr {$count * ($chain_index + 1) / $clk_chains - 1}]
    lappend chains $chain clk [settle_end [lrange $ordered $first $last]]
    incr chain_index
}

# ==========================================================================
# Stitch
# ==========================================================================

set record [open $build/scan_chains.txt w]
puts $record [format "%-6s %-6s %6s  %s" chain clock flops last]
foreach {chain clock flops} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set port "scan_out\[$chain\]"
    cut_output $port
    [$block findBTerm $port] connect $previous
    puts $record [format "%-6d %-6s %6d  %s" $chain $clock [llength $flops] \
        [expr {[llength $flops] ? [[lindex $flops end] getName] : "-"}]]
}
close $record
puts "scan: [llength $clk_flops] clk flops of [dict size $groups] gate groups in $clk_chains chains,\
    [llength $hclk_flops] hclk flops in chain $scan_hclk_chain"
