foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
source flow/port_net_names.tcl
rename_port_nets

# One corner is loaded in this session, because with several the model takes
# the slow corner's clock to output at every corner. The constraints have no
# driving cells, because the model would add their delay to every arc. The
# hook times the database plainly, without the forecast of sign-off that the
# layout stages keep in it, which the model would count on every input arc.
set ::timing_view 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

set design $::env(DESIGN)
set corner $::env(CORNER)
write_timing_model -library_name ${design}_$corner $::env(OUTPUT)
