# ==========================================================================
# scan_reorder.tcl: scan chains reordered along the clock tree
# ==========================================================================

# Each chain keeps its flops and ports, and neighbours are made to share a
# leaf net or a branch so that the shift path keeps the common clock path's
# credit. The flops behind one clock gate stay together and the free tree's
# flops come first or last, so a chain crosses between a gated branch and
# the free tree at most once.
set block [ord::get_db_block]

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

# ==========================================================================
# Chains as stitched
# ==========================================================================

# Loads of a net that a scan hop reaches. Repair may have put buffers or
# inverter pairs on a QN net that also feeds logic, so both are followed
# and only loads of even polarity count.
proc scan_loads {net} {
    set found {}
    set nets [list $net 0]
    while {[llength $nets]} {
        set nets [lassign $nets current inverted]
        foreach bterm [$current getBTerms] {
            if {!$inverted} {
                lappend found port [$bterm getName]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match spare_* [$inst getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
                if {$inverted} {
                    error "scan reorder: [$inst getName]/SI takes an inverted scan bit"
                }
                lappend found flop $inst
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet] $inverted
            } elseif {[regexp {^(INV|CKINV)} $master]} {
                lappend nets [[$inst getFirstOutput] getNet] [expr {!$inverted}]
            }
        }
    }
    return $found
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set next {}
        set reached 0
        foreach {kind item} [scan_loads $net] {
            if {$kind eq "flop"} {
                lappend next $item
            } elseif {$item eq "scan_out\[$chain\]"} {
                set reached 1
            }
        }
        if {$reached && ![llength $next]} {
            break
        }
        if {[llength $next] != 1} {
            error "scan reorder: chain $chain has [llength $next] flops after [$net getName]"
        }
        lappend flops [lindex $next 0]
        if {[llength $flops] > $scan_chain_limit} {
            error "scan reorder: chain $chain holds over $scan_chain_limit flops or loops"
        }
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
    lappend chains $chain $flops
}

# ==========================================================================
# Clock paths
# ==========================================================================

# The nets from the clock port down to a flop's clock pin, and the clock
# gate on the way, if any.
set path_of [dict create]
set gate_of [dict create]

proc clock_path {net} {
    global path_of gate_of
    if {[dict exists $path_of $net]} {
        return [dict get $path_of $net]
    }
    if {[llength [$net getBTerms]]} {
        set path [list $net]
        set gate ""
    } else {
        set driver [scan_driver $net]
        if {$driver eq "NULL"} {
            error "scan reorder: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set above [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set above [[$inst findITerm A] getNet]
        } else {
            error "scan reorder: clock net [$net getName] is driven by $master"
        }
        set path [concat [clock_path $above] [list $net]]
        set gate [dict get $gate_of $above]
        if {$gate eq "" && [string match ICG* $master]} {
            set gate [$inst getName]
        }
    }
    dict set path_of $net $path
    dict set gate_of $net $gate
    return $path
}

# ==========================================================================
# Walk of the tree
# ==========================================================================

# At every net of the tree the walk takes next the nearest of its own flops
# and of its branches (by their centroid), so the chain stays short while
# it follows the tree.
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc walk {node} {
    upvar 1 children children own own centroid centroid position position order order
    set branches [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]
    set flops [expr {[dict exists $own $node] ? [dict get $own $node] : {}}]
    while {[llength $branches] || [llength $flops]} {
        set best ""
        foreach flop $flops {
            set d [distance $position [location $flop]]
            if {$best eq "" || $d < $best} {
                set best $d
                set pick [list flop $flop]
            }
        }
        foreach branch $branches {
            set d [distance $position [dict get $centroid $branch]]
            if {$best eq "" || $d < $best} {
                set best $d
                set pick [list branch $branch]
            }
        }
        lassign $pick kind item
        if {$kind eq "flop"} {
            lappend order $item
            set position [location $item]
            set flops [lsearch -all -inline -not -exact $flops $item]
        } else {
            walk $item
            set branches [lsearch -all -inline -not -exact $branches $item]
        }
    }
}

proc chain_order {flops start} {
    global path_of gate_of
    set children [dict create]
    set own [dict create]
    set sums [dict create]
    set groups {}
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        set path [clock_path $leaf]
        set group [dict get $gate_of $leaf]
        if {$group ni $groups} {
            lappend groups $group
        }
        lassign [location $flop] x y
        set parent "$group/root"
        foreach net $path {
            set node "$group/$net"
            if {![dict exists $sums $node]} {
                dict set sums $node [list 0 0 0]
                dict lappend children $parent $node
            }
            lassign [dict get $sums $node] sx sy count
            dict set sums $node [list [expr {$sx + $x}] [expr {$sy + $y}] [incr count]]
            set parent $node
        }
        dict lappend own $parent $flop
    }
    set centroid [dict create]
    dict for {node sum} $sums {
        lassign $sum sx sy count
        if {$count} {
            dict set centroid $node [list [expr {$sx / $count}] [expr {$sy / $count}]]
        }
    }

    # Gated groups in the order of the walk, with the free tree at the end
    # nearer the scan input.
    set top [dict create]
    foreach group $groups {
        dict set top $group [dict get $centroid [lindex [dict get $children "$group/root"] 0]]
    }
    set gated [lsearch -all -inline -not -exact $groups ""]
    set position $start
    set sequence {}
    while {[llength $gated]} {
        set best ""
        foreach group $gated {
            set d [distance $position [dict get $top $group]]
            if {$best eq "" || $d < $best} {
                set best $d
                set pick $group
            }
        }
        lappend sequence $pick
        set position [dict get $top $pick]
        set gated [lsearch -all -inline -not -exact $gated $pick]
    }
    if {"" in $groups} {
        if {![llength $sequence] || [distance $start [dict get $top ""]] <=
                [distance $start [dict get $top [lindex $sequence 0]]]} {
            set sequence [linsert $sequence 0 ""]
        } else {
            lappend sequence ""
        }
    }

    set position $start
    set order {}
    foreach group $sequence {
        walk "$group/root"
    }
    return $order
}

# A chain must not end on a synchronizer's first stage, whose output would
# then reach a port. The last flop that is not a first stage is moved to
# the end instead.
proc settle_last {chain} {
    if {![string match *stage_first* [[lindex $chain end] getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match *stage_first* [[lindex $chain $index] getName]]} {
            set other [lindex $chain $index]
            return [linsert [lreplace $chain $index $index] end $other]
        }
    }
    error "scan reorder: a chain holds only synchronizer first stages"
}

# ==========================================================================
# Hops by the clock net they share
# ==========================================================================

proc hop_counts {flops start end} {
    global path_of gate_of
    set counts [dict create leaf 0 branch 0 tree 0 crossing 0 gates 0 wire 0 longest 0]
    set previous ""
    set position $start
    foreach flop [concat $flops [list ""]] {
        set here [expr {$flop eq "" ? $end : [location $flop]}]
        set length [distance $position $here]
        dict incr counts wire $length
        if {$length > [dict get $counts longest]} {
            dict set counts longest $length
        }
        set position $here
        if {$flop eq ""} {
            break
        }
        set leaf [[$flop findITerm CLK] getNet]
        if {$previous ne ""} {
            set a [dict get $path_of $previous]
            set b [dict get $path_of $leaf]
            if {$previous eq $leaf} {
                dict incr counts leaf
            } elseif {[lindex $a end-1] eq [lindex $b end-1]} {
                dict incr counts branch
            } elseif {[dict get $gate_of $previous] eq [dict get $gate_of $leaf]} {
                dict incr counts tree
            } elseif {"" in [list [dict get $gate_of $previous] [dict get $gate_of $leaf]]} {
                dict incr counts crossing
            } else {
                dict incr counts gates
            }
        }
        set previous $leaf
    }
    return $counts
}

proc add_counts {total counts} {
    dict for {key value} $counts {
        if {$key eq "longest"} {
            dict set total $key [expr {max([dict get $total $key], $value)}]
        } else {
            dict incr total $key $value
        }
    }
    return $total
}

# ==========================================================================
# Reorder and stitch
# ==========================================================================

set before [dict create leaf 0 branch 0 tree 0 crossing 0 gates 0 wire 0 longest 0]
set after $before
set record [open $build/scan_chains_cts.txt w]
puts $record [format "%-6s %-6s %6s  %s" chain clock flops last]
foreach {chain flops} $chains {
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    lassign [$in_bterm getFirstPinLocation] found x y
    set start [list $x $y]
    lassign [$out_bterm getFirstPinLocation] found x y
    set end [list $x $y]

    # Walk from either port, keep the shorter
    set order [chain_order $flops $start]
    set reverse [lreverse [chain_order $flops $end]]
    if {[dict get [hop_counts $reverse $start $end] wire] < [dict get [hop_counts $order $start $end] wire]} {
        set order $reverse
    }
    set order [settle_last $order]
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        error "scan reorder: chain $chain lost or gained flops"
    }
    set before [add_counts $before [hop_counts $flops $start $end]]
    set counts [hop_counts $order $start $end]
    set after [add_counts $after $counts]
    if {[dict get $counts crossing] > 1} {
        puts "scan reorder: chain $chain crosses between a gated branch and the free tree [dict get $counts crossing] times"
    }

    # The ports keep their own buffers: the chain starts behind the input's
    # buffer and ends at the output's.
    set previous [$in_bterm getNet]
    foreach iterm [$previous getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set previous [[[$iterm getInst] getFirstOutput] getNet]
            break
        }
    }
    set out_pin $out_bterm
    set driver [scan_driver [$out_bterm getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set out_pin [[$driver getInst] findITerm A]
    }

    # Old hops are cut first, so that the buffers and inverters repair left
    # on them can be found idle and removed.
    set cut {}
    foreach flop $order {
        set iterm [$flop findITerm SI]
        lappend cut [$iterm getNet]
        $iterm disconnect
    }
    lappend cut [$out_pin getNet]
    $out_pin disconnect

    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $out_pin connect $previous

    foreach net [lsort -unique $cut] {
        while {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
            set driver [scan_driver $net]
            if {$driver eq "NULL"} {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
                break
            }
            set inst [$driver getInst]
            if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
                break
            }
            set above [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            set net $above
        }
    }

    set root [lindex [dict get $path_of [[[lindex $order 0] findITerm CLK] getNet]] 0]
    puts $record [format "%-6d %-6s %6d  %s" $chain [[lindex [$root getBTerms] 0] getName] \
        [llength $order] [[lindex $order end] getName]]
}
close $record

set dbu [$block getDbUnitsPerMicron]
foreach {label counts} [list "as stitched" $before "reordered" $after] {
    puts [format "scan reorder: %-11s %6d hops on one leaf, %5d on one branch, %5d across the tree, %4d between gated and free, %3d between gates" \
        $label [dict get $counts leaf] [dict get $counts branch] [dict get $counts tree] \
        [dict get $counts crossing] [dict get $counts gates]]
    puts [format "scan reorder: %-11s %8.0f um of hops, longest %6.1f um" $label \
        [expr {double([dict get $counts wire]) / $dbu}] [expr {double([dict get $counts longest]) / $dbu}]]
}
