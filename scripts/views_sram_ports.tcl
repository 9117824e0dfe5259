# ==========================================================================
# views_sram_ports.tcl: ports whose timing passes an SRAM
# ==========================================================================

# Run in sta. Writes VIEWS_OUT with one line for each port that has a
# timing path to or from an SRAM pin. Those model figures rest on the
# SRAMs' typical-only view.
set platform $::env(PLATFORM_DIR)
set views    $::env(BUILD_DIR)/views

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib
read_verilog $views/rdoq.v
link_design rdoq

set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set names [lmap sram $srams {get_full_name $sram}]

proc on_sram {pins} {
    global names
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [get_full_name $cell] in $names} {
            return [get_full_name $cell]
        }
    }
    return ""
}

set table [open $::env(VIEWS_OUT) w]
puts $table "port direction sram"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in {clk hclk}} continue
    set direction [get_property [get_ports $port] direction]
    if {$direction eq "input"} {
        set sram [on_sram [get_fanout -from [get_ports $port] -endpoints_only -flat]]
    } else {
        set sram [on_sram [get_fanin -to [get_ports $port] -startpoints_only -flat]]
    }
    if {$sram ne ""} {
        puts $table "$port $direction $sram"
    }
}
close $table
puts "views_sram_ports: [llength $names] SRAMs, written to $::env(VIEWS_OUT)"
