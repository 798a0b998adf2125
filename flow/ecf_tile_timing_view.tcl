foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/$::env(VIEW_SOURCE).odb

# One corner is loaded in this session, because with several the model takes
# the slow corner's clock to output at every corner.
set ::timing_view 1
if {$::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(CLOCK_TREE_BUILT)} {
    set_propagated_clock [all_clocks]
}
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl

if {$::env(ROUTED)} {
    read_spef $::env(RESULTS)/$::env(VIEW_SOURCE).spef
} else {
    estimate_parasitics -placement
}

set design $::env(DESIGN)
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $::env(RESULTS)/${design}_$corner.lib
