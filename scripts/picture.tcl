# ==========================================================================
# picture.tcl: PNG of one stage's DEF
# ==========================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen. PLATFORM_DIR names the
# kit's folder, DEF the layout and PNG the picture.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# Cells, macros and blockages under the M9 straps, without taps and rails.
# AREA (x0 y0 x1 y1 in um) limits the picture to that window exactly.
set area {}
if {[info exists ::env(AREA)]} {
    set area [list -area $::env(AREA)]
}
save_image -width 1600 {*}$area \
    -display_option {Layers/* false} \
    -display_option {Layers/M9 true} \
    -display_option {Instances/Physical/* false} \
    $::env(PNG)
