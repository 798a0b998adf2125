# Stage figures in STAGE.rpt: slack at every corner, loop slack, cell counts
# by threshold voltage, utilization and, behind the tree, the mean clock
# arrival. Paths, loop and latency ranges go to reports of their own.
proc tile_report {stage} {
    set results $::env(RESULTS)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_hold.rpt
    loop_report {""} $results/${stage}_loop.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]]} {
            continue
        }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

    set lines {}
    lappend lines [format "utilization %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
    lappend lines [format "cell area %.1f um2" $cell_area]
    foreach corner {slow fast} {
        lappend lines [format "%s wns %.1f ps" $corner [sta::worst_slack -max -corner $corner]]
        lappend lines [format "%s tns %.1f ps" $corner [sta::total_negative_slack -max -corner $corner]]
        lappend lines [format "%s hold %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner {slow fast} {
        lappend lines [format "%s hold with scan_en free %.1f ps" $corner [sta::worst_slack -min -corner $corner]]
    }
    set_case_analysis 0 [get_ports scan_en]
    lappend lines [format "loop %.1f ps" [loop_slack ""]]

    set counts [vt_counts]
    lappend lines "cells [dict get $counts total]"
    foreach flavor {SLVT LVT RVT} {
        lappend lines [format "%s %d %.1f%%" $flavor [dict get $counts $flavor] \
            [expr {100.0 * [dict get $counts $flavor] / [dict get $counts total]}]]
    }

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend lines "clock buffers [llength [get_cells clkbuf_*]]"
        set latency [open $results/${stage}_clock.rpt w]
        foreach corner {slow fast} {
            lappend lines [format "%s mean clock arrival %.1f ps" $corner [mean_clock_arrival clk $corner]]
            with_output_to_variable text {
                report_clock_latency -corner $corner -digits 1
            }
            puts $latency "$corner\n$text"
        }
        close $latency
    }

    set report [open $results/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
