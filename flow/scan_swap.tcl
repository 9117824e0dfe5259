# ==========================================================================
# scan_swap.tcl: plain flip-flops replaced by scan flip-flops
# ==========================================================================

# DFFHQNxN becomes SDFHxN of the same threshold. Both store the inverse of
# D on QN, so the logic is unchanged while scan_en is low. The new cell takes
# the old one's name, nets and place, SE goes to scan_en and SI stays open
# until the chains are stitched.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
    error "scan: the netlist has no net scan_en"
}

set swapped 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} [$old_master getName] -> size vt]} {
        continue
    }
    set new_master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
    if {$new_master eq "NULL"} {
        error "scan: no scan twin of [$old_master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flip-flops swapped to scan flip-flops"

set plain 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts "scan: [$inst getName] ([$master getName]) has no scan twin"
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flip-flops are left without scan"
}
