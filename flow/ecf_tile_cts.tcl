source flow/tile_stage.tcl
source flow/loop_report.tcl
source flow/loop_vt.tcl
source flow/tile_report.tcl
open_checkpoint 4_place
set results $::env(RESULTS)

# clock tree
# The platform prices clock wires at 51 ohm/um, but the tree's trunks are
# routed on M5 at about 19, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(CTS_BOUNDS)

# port budgets from the tree
# The constraints are read again now that the tree exists, so that the port
# delays count from the register nearest the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan chains by clock tree leaf
source flow/scan_order.tcl
scan_order_by_tree index $::env(CHAIN_LENGTH)

# setup and hold
estimate_parasitics -placement
repair_design
repair_setup_and_hold
detailed_placement
check_placement

estimate_parasitics -placement
tile_report 5_cts

write_db $results/5_cts.odb
write_def $results/5_cts.def
