source flow/ecf_top_stage.tcl
set ::clock_tree_built 1
open_checkpoint 5_cts
set results $::env(RESULTS)

# global route
global_route -congestion_report_file $results/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $results/6_global_paths.rpt
set global_line [format "global route wns %.1f ps hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $global_line

# repair on global routes
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -case_ports -slew_margin 10
repair_setup_and_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/6_congestion_repaired.rpt
estimate_parasitics -global_routing
set repaired_line [format "after repair wns %.1f ps tns %.1f ps hold %.1f ps" [sta::worst_slack -max] \
    [sta::total_negative_slack -max] [sta::worst_slack -min]]

# detailed route
detailed_route -output_drc $results/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set drc [open $results/6_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
set report [open $results/6_route.rpt w]
puts $report "$global_line\n$repaired_line\nrouter violations $markers"
close $report

write_db $results/6_route.odb
write_def $results/6_route.def
