source flow/ecf_top_stage.tcl
set ::clock_tree_built 1
open_checkpoint 6_route
set results $::env(RESULTS)
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# timing on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $results/6_route.spef
read_spef $results/6_route.spef
puts [format "routed: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair
# New cells are placed around the routed ones, and only the nets that they
# touch are routed again.
global_route -start_incremental
repair_setup_and_hold

# scan_en is a constant in both modes, so the timer gives its tree no edges,
# and setup repair left it with an INVx1 driving 16 scan enables, which
# sign-off read at 462 ps. Its slews are repaired here with the constant
# lifted.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# fillers
# Each gap takes a filler of its neighbours' threshold voltage, so that the
# implant layers stay continuous along the row.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# reports on extracted wires
extract_parasitics -ext_model_file $rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
report_wire_length -summary > $results/6_final_wires.rpt
top_report 6_final
