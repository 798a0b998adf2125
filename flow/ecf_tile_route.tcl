source flow/tile_stage.tcl
source flow/loop_report.tcl
source flow/loop_vt.tcl
set ::clock_tree_built 1
open_checkpoint 5_cts
set results $::env(RESULTS)

# global route
global_route -congestion_report_file $results/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $results/6_global_paths.rpt
puts [format "global route: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair on global routes
global_route -start_incremental
repair_design
repair_setup_and_hold
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $results/6_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "after repair: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# antennas
if {[check_antennas -report_file $results/6_antenna.rpt]} {
    repair_antennas
}

# detailed route
detailed_route -output_drc $results/6_route_drc.rpt -top_routing_layer M6 -verbose 1

write_db $results/6_route.odb
write_def $results/6_route.def
