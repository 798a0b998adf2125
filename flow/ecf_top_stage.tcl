# Opens a top checkpoint with the slow and the fast corner loaded, the tile
# by its timing views. Behind the clock tree (::clock_tree_built set) the
# port budgets count from the tree.
proc open_checkpoint {checkpoint} {
    define_corners slow fast
    foreach library $::env(LIB_SLOW_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(LIB_FAST_FILES) {
        read_liberty -corner fast $library
    }
    read_db $::env(RESULTS)/$checkpoint.odb
    read_mode func
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    # The kit's delay cells fall under the xp bar. Hold repair may use them,
    # because they are smaller than the buffers that it takes otherwise.
    unset_dont_use {HB*xp67_ASAP7_75t_R}

    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

proc read_mode {mode} {
    read_sdc $::env(SDC_[string toupper $mode])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::env(PNR_HOOK)
}

# Setup, then hold at both corners. Every crystal pin needs hold delay
# against its pin register, so the buffer allowance is twice the default.
# The scan inputs' hold checks hold only with scan_en high, so hold repair
# lifts its case analysis to pad the chains too. Shift mode is only
# reported: buffers on the reset pin's bypass, behind it, delayed the
# functional reset by 1 ns.
proc repair_setup_and_hold {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40
    repair_chain_hold
    set_case_analysis 0 [get_ports scan_en]
}

# The chain inputs are false paths in func and timed in shift, where the
# tile chain pins missed hold by up to 61 ps. Their budgets are the same in
# both modes, so with scan_en lifted the false path is taken off for this
# step alone. Hold repair added nothing on these nets, which run into the
# tiles' pins with slews that it would not worsen, so each input that misses
# gets delay cells in front of its port buffer in the north strip, one at a
# time, until its hold is met. Delay there costs nothing at the shift clock,
# so the core chain inputs are taken 20 ps early, which the sign-off timer
# read worse than this one.
proc repair_chain_hold {} {
    set chain_inputs [get_ports scan_in*]
    set fabric_chain [expr {[llength $chain_inputs] - 1}]
    set core_chain_inputs {}
    foreach port $chain_inputs {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain
        if {$chain != $fabric_chain} {
            lappend core_chain_inputs $port
        }
    }
    unset_path_exceptions -from $chain_inputs
    set reference [at_mean_arrival clk]
    set_input_delay {*}$reference -min -20 $core_chain_inputs

    set block [ord::get_db_block]
    set chain_nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\\?\[} [$bterm getName]]} {
            lappend chain_nets [$bterm getNet]
        }
    }
    set added 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set short 0
        foreach net $chain_nets {
            set load [lindex [$net getITerms] 0]
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[get_property $pin slack_min] >= $::env(HOLD_MARGIN)} {
                continue
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [lmap value [[$load getInst] getLocation] {expr {$value / double($dbu)}}]
            $net setDoNotTouch 0
            [$load getInst] setDoNotTouch 0
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location $location \
                -buffer_name chain_delay_$added -net_name chain_delay_${added}_net
            $net setDoNotTouch 1
            [$load getInst] setDoNotTouch 1
            [$load getNet] setDoNotTouch 1
            [[[$load getNet] getFirstOutput] getInst] setDoNotTouch 1
            incr added
            incr short
        }
        if {!$short} {
            break
        }
    }
    puts "chain hold: $added delay cells"

    set_input_delay {*}$reference -min 0 $core_chain_inputs
    set_false_path -from $chain_inputs
}

# Stage figures in STAGE.rpt: slack at every corner in both modes, cells,
# utilization of the strips and, behind the tree, clock arrival and skew.
proc top_report {stage} {
    set results $::env(RESULTS)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_hold.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set strip_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set strip_area [expr {$strip_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }

    set lines {}
    lappend lines [format "cells %d without taps and fillers, %.1f um2 in %.1f um2 of strips, %.1f%%" \
        $cells $cell_area $strip_area [expr {100.0 * $cell_area / $strip_area}]]
    foreach corner {slow fast} {
        lappend lines [mode_slack func $corner]
    }

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend lines "clock buffers [llength [get_cells clkbuf_*]]"
        set latency [open $results/${stage}_clock.rpt w]
        foreach corner {slow fast} {
            foreach clock {clk hclk} {
                lappend lines [format "%s %s mean clock arrival %.1f ps" $corner $clock \
                    [mean_clock_arrival $clock $corner]]
            }
            with_output_to_variable text {
                report_clock_latency -corner $corner -digits 1
            }
            puts $latency "$corner\n$text"
            with_output_to_variable text {
                report_clock_skew -corner $corner -digits 1
            }
            puts $latency "$text"
        }
        close $latency
    }

    # Shift mode replaces the functional constraints, so it comes last and the
    # stage's checkpoint must be written before.
    set_mode shift
    read_mode shift
    foreach corner {slow fast} {
        lappend lines [mode_slack shift $corner]
    }
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_shift_hold.rpt

    set report [open $results/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

proc mode_slack {mode corner} {
    format "%s %s wns %.1f ps tns %.1f ps hold %.1f ps" $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]
}
