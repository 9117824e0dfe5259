# ==========================================================================
# corners.tcl: slow and fast timing scenes after placement
# ==========================================================================

source [file join [file dirname [info script]] setup.tcl]

# setup.tcl has read the SS views. The FF views are read beside them, and
# each scene names its own libraries. The SRAMs have one typical view, which
# both scenes share.
set slow_libraries [lmap library [get_libs *] {get_name $library}]

foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib.gz]] 0]
    }
}
set fast_libraries [concat [lmap library [get_libs *_FF_*] {get_name $library}] $coef_ram $ctx_ram]

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
