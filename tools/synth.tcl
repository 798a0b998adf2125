set design $::env(DESIGN)
set results $::env(RESULTS)
set_thread_count $::env(THREADS)

# libraries
# The first library sets the units, so the LVT views lead.
foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE)

# sources
read_rtl -top $design {*}$::env(RTL_FILES)

# registers
# Every register of the RTL keeps its name and polarity, so the sign-off
# register check and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
# The port budgets count from the mean clock arrival at the registers. A
# zero latency keeps the estimated clock tree out of the port paths, which
# would otherwise lose its whole depth at every output.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_clock_latency 0 [all_clocks]

synthesize -stages $results/1_synth_stages

# reports
report_results > $results/1_synth_results.rpt
report_estimate -path_count 4 > $results/1_synth_estimate.rpt
report_checks -path_count 20 > $results/1_synth_paths.rpt
report_cell_usage -flat > $results/1_synth_cells.rpt

set cells [get_cells *]
set flops 0
array set threshold {L 0 R 0 SL 0}
set area 0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
        incr threshold($flavor)
    }
}
set total [llength $cells]
set report [open $results/1_synth.rpt w]
puts $report "cells $total"
puts $report "flops $flops"
puts $report [format "area %.1f um2" $area]
foreach {flavor name} {SL SLVT L LVT R RVT} {
    puts $report [format "%s %d %.1f%%" $name $threshold($flavor) [expr {100.0 * $threshold($flavor) / $total}]]
}
close $report

write_netlist $results/1_synth.v
