source flow/ecf_top_stage.tcl
open_checkpoint 4_place
set results $::env(RESULTS)

# clock tree
# The tiles are sinks with the insertion delay of their views (their
# registers sit about 171 ps behind the clk pin at SS), so the tree reaches
# the tile pins that much earlier than the top's own registers.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Trunk wires across the die are cut every 100 um, because unbroken ones left
# clock slews of 310 ps at registers in the west strip.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}$::env(CTS_BOUNDS) \
    -distance_between_buffers 100
report_clock_skew -digits 1 > $results/5_cts_skew.rpt

# port budgets from the tree
set ::clock_tree_built 1
read_mode func

# setup and hold
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_setup_and_hold
detailed_placement
check_placement

write_db $results/5_cts.odb
write_def $results/5_cts.def

estimate_parasitics -placement
top_report 5_cts
