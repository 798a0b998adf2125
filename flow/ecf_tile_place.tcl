foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal M2-M6 -clock M2-M6

# Repair keeps each cell's threshold voltage. SLVT cannot be barred here,
# because repair then finds no buffer for a net with an SLVT driver, so the
# loop plan is applied again after repair.
set_opt_config -keep_sizing_vt 1

# spare cells
source flow/spares.tcl
place_spares $::env(SPARE_CELLS) [tile_spare_groups $::env(SPARE_GRID)]

global_placement -timing_driven -density 0.70

# scan chains by place
source flow/scan_stitch.tcl
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set chain 0
foreach members [chain_runs [scan_flops_by_place $flops] $::env(CHAINS) $::env(CHAIN_LENGTH)] {
    stitch_chain $members $chain
    incr chain
}
remove_unloaded_drivers
puts "scan stitch: [llength $flops] flops in $chain chains"
source flow/scan_enable_tree.tcl
scan_enable_tile_tree

# SLVT on the loop
source flow/loop_report.tcl
source flow/loop_vt.tcl
apply_loop_vt ""

# ports and fanout
# The functional constraints hold scan_en constant, which hides its load of
# every scan flop and clock gate from repair. The case analysis is lifted
# while repair builds its buffer tree.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -skip_vt_swap
apply_loop_vt ""
detailed_placement
check_placement

# reports
estimate_parasitics -placement
set results $::env(RESULTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $results/4_place_paths.rpt
loop_report {""} $results/4_place_loop.rpt

# loop, elimination and pick and mask paths
set candidates [loop_registers ""]
set candidate_inputs [get_pins -of_objects $candidates -filter "name == D"]
report_checks -from $candidates -to $candidate_inputs -format full -fields {fanout cap slew} \
    -digits 1 >> $results/4_place_loop.rpt
report_checks -from $candidates -through [or_tree_pins ""] -to $candidate_inputs -format full \
    -fields {fanout cap slew} -digits 1 >> $results/4_place_loop.rpt
report_checks -from $candidates -to [get_cells {u_pick.mask[*}] -format full \
    -fields {fanout cap slew} -digits 1 >> $results/4_place_loop.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set counts [vt_counts]
set report [open $results/4_place.rpt w]
puts $report [format "utilization %.1f%%" [expr {100.0 * $cell_area / $core_area}]]
puts $report [format "wns %.1f ps" [sta::worst_slack -max]]
puts $report [format "tns %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "loop %.1f ps" [loop_slack ""]]
puts $report "cells [dict get $counts total]"
foreach flavor {SLVT LVT RVT} {
    puts $report [format "%s %d %.1f%%" $flavor [dict get $counts $flavor] \
        [expr {100.0 * [dict get $counts $flavor] / [dict get $counts total]}]]
}
close $report

write_db $results/4_place.odb
write_def $results/4_place.def
