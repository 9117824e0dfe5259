# ==========================================================================
# eco_picture.tcl: PNG of one window of a DEF
# ==========================================================================

# Run in openroad with QT_QPA_PLATFORM=offscreen. DEF names the layout,
# AREA the window in um and PNG the picture. scripts/eco_marks.py then
# rings the ECO's new cells on it.
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# Placed cells and macros, without taps, fill and wires
save_image -width 1400 -area $::env(AREA) \
    -display_option {Layers/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PNG)
