source flow/ecf_top_stage.tcl
set ::clock_tree_built 1
open_checkpoint 5_cts
set results $::env(RESULTS)

# notch channel
# The channel along the notch's east edge carries the reset, start,
# configuration and chain bundles up from the south strip's west end, and
# the streams whose pin registers lie there climbed in it on M3 for up to
# 80 um beside them. Such a climb of 190 um had a slew of 0.69 ns at its end,
# which no driver mends, where the climb over the tile beside it on M7 is
# within the limit. The channel's M3 is cut, so that the climbs take M5 and
# M7.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top 0
set south_west [[$block getDieArea] xMax]
set spine_bottom [[$block getDieArea] yMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[string match south_row_* [$row getName]]} {
        set south_top [expr {max($south_top, [$box yMax])}]
        set south_west [expr {min($south_west, [$box xMin])}]
    } elseif {[string match spine_row_* [$row getName]]} {
        set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
    }
}
set tile_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] < $spine_bottom} {
        set tile_west [expr {min($tile_west, [[$inst getBBox] xMin])}]
    }
}
set channel [lmap value [list $south_west $south_top $tile_west $spine_bottom] {expr {$value / double($dbu)}}]
set_global_routing_region_adjustment $channel -layer M3 -adjustment 0.9

# global route
global_route -congestion_report_file $results/6_congestion.rpt -verbose
estimate_parasitics -global_routing
read_mode func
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
