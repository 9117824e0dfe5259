# ==========================================================================
# clock_diagnosis.tcl: clock tree, skew and hold cells of a routed layout
# ==========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

# A routed layout is read with its extracted parasitics, an earlier stage
# (DIAGNOSIS_STAGE) with the placement estimate.
set stage final
if {[info exists ::env(DIAGNOSIS_STAGE)]} {
    set stage $::env(DIAGNOSIS_STAGE)
}
set ::clock_tree_built 1
load_design $stage
set_routing_layers -signal $signal_layers -clock $clock_layers
if {$stage eq "final"} {
    read_spef $build/extracted.spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DIAGNOSIS_OUT) w]

proc say {args} {
    global out
    puts $out [join $args]
}

# ==========================================================================
# Tree structure
# ==========================================================================

# Walk the clk net down from the port. Each register gets its gate (the
# nearest clock gate above it, or none) and its depth in clock cells.
proc kind {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* $name]} {
        return gate
    }
    if {[string match BUF* $name] || [string match CKINV* $name] || [string match INV* $name]} {
        return buffer
    }
    if {[$master isSequential]} {
        return register
    }
    return other
}

set root_net [[$block findBTerm clk] getNet]
set queue [list [list $root_net none 0 0]]
array set reg_gate {}
array set reg_depth {}
array set gate_depth {}
array set gate_buffers_above {}
array set gate_regs {}
set sram_depth {}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate depth buffers
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set name [string map {\\ ""} [$inst getName]]
        switch [kind [$inst getMaster]] {
            buffer {
                set output [[$inst getFirstOutput] getNet]
                lappend queue [list $output $gate [expr {$depth + 1}] [expr {$buffers + 1}]]
            }
            gate {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    continue
                }
                set gate_depth($name) [expr {$depth + 1}]
                set gate_buffers_above($name) $buffers
                set gate_regs($name) {}
                set output [[$inst findITerm GCLK] getNet]
                lappend queue [list $output $name [expr {$depth + 1}] 0]
            }
            register {
                if {[[$iterm getMTerm] getName] ni {CLK}} {
                    continue
                }
                set reg_gate($name) $gate
                set reg_depth($name) $depth
                lappend gate_regs($gate) $name
            }
            sram {
                lappend sram_depth $name $depth
            }
        }
    }
}

say "Clock tree of clk: [array size reg_gate] registers, [array size gate_depth] clock gates"
say ""
say "Clock cells from the port to each register (buffers and gates)"
array set depth_count {}
foreach name [array names reg_depth] {
    incr depth_count($reg_depth($name))
}
foreach depth [lsort -integer [array names depth_count]] {
    say [format "  depth %2d  %6d registers" $depth $depth_count($depth)]
}
set ungated [expr {[info exists gate_regs(none)] ? [llength $gate_regs(none)] : 0}]
say [format "  ungated registers %d" $ungated]
array set above_count {}
foreach gate [array names gate_buffers_above] {
    incr above_count($gate_buffers_above($gate))
}
say "Buffers between the port and each clock gate"
foreach count [lsort -integer [array names above_count]] {
    say [format "  %2d buffers  %4d gates" $count $above_count($count)]
}

# ==========================================================================
# Arrivals by gate
# ==========================================================================

# Register arrivals, midway between early and late, as sign-off's port
# budgets read them
set arrivals [::clock_arrival::sinks clk]
array set at_slow {}
array set at_fast {}
# The timer escapes the brackets of instance names, the database does not.
proc plain {name} {
    return [string map {\\ ""} $name]
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Arrival of a pin at one scene, midway between early and late, read as
# the port budgets read it
proc scene_arrival {pin scene} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "clock diagnosis: no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}
dict for {pin time} [dict get $arrivals slow] {
    set at_slow([plain [get_full_name [$pin instance]]]) $time
}
dict for {pin time} [dict get $arrivals fast] {
    set at_fast([plain [get_full_name [$pin instance]]]) $time
}

proc stats {values} {
    set n [llength $values]
    if {!$n} {
        return {0 0 0 0}
    }
    set sum [tcl::mathop::+ {*}$values]
    return [list $n [tcl::mathfunc::min {*}$values] [expr {$sum / $n}] [tcl::mathfunc::max {*}$values]]
}

set all_slow {}
foreach name [array names at_slow] {
    lappend all_slow $at_slow($name)
}
lassign [stats $all_slow] n least mean most
say ""
say [format "Register arrival at SS: %d registers, %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
    $n $least $most $mean [expr {$most - $least}]]

# Histogram in 5 ps bins, and the earliest and latest registers
array set bins {}
foreach name [array names at_slow] {
    incr bins([expr {int(floor($at_slow($name) / 5.0)) * 5}])
}
say "Register arrival at SS in 5 ps bins"
foreach bin [lsort -integer [array names bins]] {
    say [format "  %4d to %4d ps  %6d" $bin [expr {$bin + 5}] $bins($bin)]
}
set ranked [lsort -real -index 1 [lmap name [array names at_slow] {list $name $at_slow($name)}]]
say "Earliest and latest five registers at SS (ps, gate)"
foreach pair [concat [lrange $ranked 0 4] [lrange $ranked end-4 end]] {
    lassign $pair name time
    set gate [expr {[info exists reg_gate($name)] ? $reg_gate($name) : "?"}]
    say [format "  %7.1f  %s  (%s)" $time $name $gate]
}

# Per gate: registers, arrival spread at SS, mean arrival against the
# whole tree's mean, and the distance of the gate from its registers' centre
set rows {}
foreach gate [array names gate_regs] {
    set slow {}
    set fast {}
    set sx 0.0
    set sy 0.0
    foreach reg $gate_regs($gate) {
        if {[info exists at_slow($reg)]} {
            lappend slow $at_slow($reg)
            lappend fast $at_fast($reg)
        }
        lassign [[$block findInst [escaped $reg]] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $gate_regs($gate)]
    if {!$count || ![llength $slow]} {
        continue
    }
    lassign [stats $slow] n least gate_mean most
    lassign [stats $fast] nf least_fast fast_mean most_fast
    set offset 0.0
    if {$gate ne "none"} {
        lassign [[$block findInst [escaped $gate]] getLocation] gx gy
        set offset [expr {(abs($gx - $sx / $count) + abs($gy - $sy / $count)) / $dbu}]
    }
    lappend rows [list $gate $count $least $gate_mean $most [expr {$most - $least}] $fast_mean $offset]
}

set inside {}
set means {}
set offsets {}
foreach row $rows {
    lassign $row gate count least gate_mean most spread fast_mean offset
    if {$gate eq "none"} {
        continue
    }
    lappend inside $spread
    lappend means $gate_mean
    lappend offsets $offset
}
lassign [stats $inside] n a inside_mean inside_most
lassign [stats $means] n means_least means_mean means_most
lassign [stats $offsets] n a offset_mean offset_most
say [format "Gates: arrival spread inside a gate at SS, mean %.1f, worst %.1f ps" $inside_mean $inside_most]
say [format "Gates: mean arrival of a gate's registers at SS, %.1f to %.1f ps (spread %.1f)" \
    $means_least $means_most [expr {$means_most - $means_least}]]
say [format "Gates: distance from gate to its registers' centre, mean %.1f, worst %.1f um" $offset_mean $offset_most]
foreach row $rows {
    if {[lindex $row 0] eq "none"} {
        lassign $row gate count least gate_mean most spread fast_mean
        say [format "Ungated registers: %d, arrival at SS %.1f to %.1f ps, mean %.1f" $count $least $most $gate_mean]
    }
}

say ""
say "Gates by mean register arrival at SS, earliest and latest ten (ps, um)"
say [format "%6s %7s %7s %7s %7s %7s %7s  %s" regs least mean most spread fast offset gate]
set sorted [lsort -real -index 3 $rows]
foreach row [concat [lrange $sorted 0 9] [lrange $sorted end-9 end]] {
    lassign $row gate count least gate_mean most spread fast_mean offset
    say [format "%6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $count $least $gate_mean $most $spread $fast_mean \
        $offset $gate]
}
say ""
say "Gates with the widest arrival spread at SS, ten (ps, um)"
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
    lassign $row gate count least gate_mean most spread fast_mean offset
    say [format "%6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $count $least $gate_mean $most $spread $fast_mean \
        $offset $gate]
}

# ==========================================================================
# SRAM clock pins
# ==========================================================================

# Each SRAM's clock arrival against the registers that launch its inputs
# and those that capture its read data
say ""
say "SRAM clock pins against their registers (ps at SS, midway early and late; FF in brackets)"
say [format "%7s %7s %7s %7s %7s  %s" pin launch "pin-l" capture "pin-c" sram]
foreach {name depth} $sram_depth {
    set pin [get_pins [escaped $name]/clk]
    set slow [scene_arrival $pin slow]
    set fast [scene_arrival $pin fast]
    set inputs {}
    set outputs {}
    foreach iterm [[$block findInst [escaped $name]] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] eq "clk" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs [get_pins [escaped $name]/[[$iterm getMTerm] getName]]
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [get_pins [escaped $name]/[[$iterm getMTerm] getName]]
        }
    }
    set launch {}
    set launch_fast {}
    foreach start [get_fanin -to $inputs -startpoints_only] {
        set reg [plain [get_full_name [$start instance]]]
        if {[info exists at_slow($reg)]} {
            lappend launch $at_slow($reg)
            lappend launch_fast $at_fast($reg)
        }
    }
    set capture {}
    foreach end [get_fanout -from $outputs -endpoints_only] {
        set reg [plain [get_full_name [$end instance]]]
        if {[info exists at_slow($reg)]} {
            lappend capture $at_slow($reg)
        }
    }
    lassign [stats $launch] n a launch_mean
    lassign [stats $launch_fast] n a launch_fast_mean
    lassign [stats $capture] n a capture_mean
    say [format "%7.1f %7.1f %7.1f %7.1f %7.1f  (%.1f against %.1f at FF)  %s, depth %d, %d launch and %d capture registers" \
        $slow $launch_mean [expr {$slow - $launch_mean}] $capture_mean [expr {$slow - $capture_mean}] $fast \
        $launch_fast_mean $name $depth [llength $launch] [llength $capture]]
}

# ==========================================================================
# Hold cells by endpoint group
# ==========================================================================

# A hold cell is counted once, in the group of the pins that its chain
# ends on.
proc chain_ends {inst} {
    set ends {}
    set nets [list [[$inst getFirstOutput] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set next [$iterm getInst]
            if {[string match hold* [$next getName]]} {
                lappend nets [[$next getFirstOutput] getNet]
            } else {
                lappend ends $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            lappend ends $bterm
        }
    }
    return $ends
}

proc end_group {end} {
    global reg_gate
    if {[string match *dbBTerm* $end]} {
        return "output ports"
    }
    set inst [$end getInst]
    set pin [[$end getMTerm] getName]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        if {[string match wd_in* $pin]} {
            return "SRAM write data"
        }
        if {[string match addr_in* $pin]} {
            return "SRAM address"
        }
        return "SRAM control"
    }
    if {[string match ICG* [$master getName]]} {
        return "gate enables"
    }
    if {[$master isSequential]} {
        if {$pin eq "SI"} {
            return "scan paths"
        }
        if {$pin eq "SE"} {
            return "scan enable"
        }
        if {[string match *crossing* $name] || [string match *sync* $name]} {
            return "crossing registers"
        }
        if {[info exists reg_gate($name)] && $reg_gate($name) eq "none"} {
            return "ungated registers"
        }
        return "gated registers"
    }
    return "other cells"
}

array set group_cells {}
array set group_masters {}
array set group_ends {}
set hold_total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    incr hold_total
    set ends [chain_ends $inst]
    array unset votes
    array set votes {}
    foreach end $ends {
        incr votes([end_group $end])
    }
    set group "no load"
    set best 0
    foreach {name count} [array get votes] {
        if {$count > $best} {
            set group $name
            set best $count
        }
    }
    incr group_cells($group)
    incr group_masters($group,[[$inst getMaster] getName])
    foreach end $ends {
        if {![string match *dbBTerm* $end]} {
            set group_ends($group,[[$end getInst] getName]/[[$end getMTerm] getName]) 1
        }
    }
}

# For the chains into registers: the launching instance (back through hold
# cells and buffers), and whether the two registers share a leaf net, share
# a gate, or sit behind different gates
proc chain_start {inst} {
    while 1 {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input $iterm
                break
            }
        }
        if {$input eq ""} {
            return ""
        }
        set driver [[$input getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match hold* [$inst getName]]} {
            return $inst
        }
    }
}

array set pair_kind {}
array set pair_module {}
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match hold* [[$driver getInst] getName]]} {
        continue
    }
    set launch [$driver getInst]
    foreach end [chain_ends $inst] {
        if {[string match *dbBTerm* $end]} {
            continue
        }
        set capture [$end getInst]
        if {![[$capture getMaster] isSequential] || [[$capture getMaster] isBlock]} {
            continue
        }
        set kind "launch not a register"
        if {[[$launch getMaster] isSequential] && ![[$launch getMaster] isBlock]} {
            set launch_name [string map {\\ ""} [$launch getName]]
            set capture_name [string map {\\ ""} [$capture getName]]
            if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} {
                set kind "same leaf net"
            } elseif {[info exists reg_gate($launch_name)] && [info exists reg_gate($capture_name)]
                      && $reg_gate($launch_name) eq $reg_gate($capture_name)} {
                set kind "same gate, other leaf"
            } else {
                set kind "different gates"
            }
        }
        set pin [[$end getMTerm] getName]
        incr pair_kind($pin,$kind)
        set module [join [lrange [split [string map {\\ ""} [$capture getName]] .] 0 2] .]
        incr pair_module($module)
    }
}

say ""
say "Hold cells by the group of the pins that their chains end on: $hold_total in all"
foreach group [lsort [array names group_cells]] {
    set masters {}
    foreach key [lsort [array names group_masters $group,*]] {
        lappend masters "[lindex [split $key ,] 1] $group_masters($key)"
    }
    set end_count [llength [array names group_ends $group,*]]
    say [format "  %-20s %5d cells on %5d pins  (%s)" $group $group_cells($group) $end_count [join $masters ", "]]
}

say ""
say "Padded register pins by the clock relation of launch and capture"
foreach key [lsort [array names pair_kind]] {
    lassign [split $key ,] pin kind
    say [format "  %-3s %-24s %6d" $pin $kind $pair_kind($key)]
}
say "Padded register pins by the capture register's module, the first fifteen"
set ranked [lsort -integer -decreasing -index 1 [lmap module [array names pair_module] {list $module $pair_module($module)}]]
foreach pair [lrange $ranked 0 14] {
    say [format "  %6d  %s" [lindex $pair 1] [lindex $pair 0]]
}

# ==========================================================================
# Typical paths of each group
# ==========================================================================

source $flow_dir/path_parts.tcl

# The worst hold path at FF into three pins of each group, with the launch
# and capture clock arrivals
set report_groups [lsort [array names group_cells]]
foreach group $report_groups {
    set pins {}
    foreach key [lsort [array names group_ends $group,*]] {
        lappend pins [string range $key [string length $group,] end]
        if {[llength $pins] >= 40} {
            break
        }
    }
    if {![llength $pins]} {
        continue
    }
    set ends [get_pins $pins]
    set paths [find_timing_paths -to $ends -path_delay min -scenes fast -group_path_count 3 -endpoint_path_count 1 \
        -sort_by_slack]
    report_paths $out "Hold at FF into $group, worst three of up to 40 pins (ps)" [lrange $paths 0 2]
}

# ==========================================================================
# Context loop
# ==========================================================================

set loop_cells [get_cells $loop_registers]
set worst [lindex [find_timing_paths -path_delay max -scenes slow -from $loop_cells -to $loop_cells] 0]
report_paths $out "Worst context-loop path at SS (ps)" [list $worst]
foreach side {startpoint endpoint} {
    set reg [plain [get_full_name [[get_property $worst $side] instance]]]
    say [format "  %s %s: gate %s, depth %d" $side $reg $reg_gate($reg) $reg_depth($reg)]
}
set loop_gates {}
foreach cell $loop_cells {
    set reg [plain [get_full_name $cell]]
    dict incr loop_gates $reg_gate($reg)
}
say "  loop registers by gate: $loop_gates"

close $out
puts "clock diagnosis written to $::env(DIAGNOSIS_OUT)"
