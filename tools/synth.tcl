# ==========================================================================
# synth.tcl: gatesyn synthesis of rdoq to ASAP7
# ==========================================================================

# Settings come from the environment, as tools.mk exports them.
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set sdc      $::env(SYNTH_SDC)
set files    $::env(SYNTH_FILES)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(SYNTH_THREADS)

# ==========================================================================
# Libraries
# ==========================================================================

# The first library sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
flow_source $platform/setRC.tcl

# ==========================================================================
# Cells
# ==========================================================================

# The smallest cells crowd the M1 and M2 pins, as in the platform's list.
# DFFHQx4 has no scan twin, and scan flops, latches, clock gates and the
# negative-edge and asynchronous flops are left to the flow or the RTL.
# Flip-flops are LVT.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
    DFF*_R DFF*_SL
}

# SLVT counts as this much larger than its LVT twin, which holds its share
# of the cells to about an eighth while the clock is still met.
set_layout_estimate -figures {leak_price 0.15}

# ==========================================================================
# Design
# ==========================================================================

# Registers keep their names and polarity, also where they are constant or
# equal, because the sign-off check compares the layout register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Logic is optimised across module borders and then grouped back into its
# modules, so that every cell name carries its instance path.
set_keep_hierarchy -all -across

read_rtl -top $top {*}$files
read_sdc -read_dir /opt/signoff $sdc

# ==========================================================================
# Synthesis
# ==========================================================================

synthesize -stages $out/stages

report_results > $out/synth_report.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_stat.txt
write_netlist -flat -paths $out/synth.v
