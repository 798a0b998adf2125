# Opens a checkpoint with the slow and the fast corner loaded. Behind the
# clock tree (::clock_tree_built set) the port budgets count from the tree.
proc open_checkpoint {checkpoint} {
    define_corners slow fast
    foreach library $::env(LIB_SLOW_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(LIB_FAST_FILES) {
        read_liberty -corner fast $library
    }
    read_db $::env(RESULTS)/$checkpoint.odb
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PNR_HOOK)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    # The kit's delay cells fall under the xp bar. Hold repair may use them,
    # because they are smaller than the buffers that it takes otherwise.
    unset_dont_use {HB*xp67_ASAP7_75t_R}

    set_routing_layers -signal M2-M6 -clock M2-M6
    set_opt_config -keep_sizing_vt 1
}

# Setup, then hold at both corners. Setup repair may give any cell an SLVT
# twin, so the loop plan is applied again before hold repair.
proc repair_setup_and_hold {} {
    repair_timing -setup -skip_vt_swap -setup_margin $::env(SETUP_MARGIN)
    apply_loop_vt ""

    # Shift hold checks at the scan inputs hold only with scan_en high, so
    # the case analysis is lifted for hold repair to pad the chains too.
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_case_analysis 0 [get_ports scan_en]
}
