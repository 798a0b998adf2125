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

# crossing clock
# The majority and start registers take the marker count straight from the
# crystal pins, whose budget counts from the mean clock arrival, but they lie
# beside the tree's root and were clocked 107 ps before the mean, which left
# the count 19 ps short at sign-off. A buffer on each clock pin, ahead of
# timing repair, moves them about 30 ps later. What they drive had 250 ps and
# more to spare. Their shortest inputs had 23 ps of hold over the margin,
# and two buffers, 60 ps, left hold that repair could not mend.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach register {{u_crossing.start$_SDFF_PP0_} {u_crossing.majority$_DFF_P_}} {
    regexp {\.([a-z]+)\$} $register -> name
    set location [lmap value [[$block findInst $register] getLocation] {expr {$value / double($dbu)}}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register/CLK] -location $location \
        -buffer_name crossing_${name}_clock -net_name crossing_${name}_clock_net
}

# port budgets from the tree
set ::clock_tree_built 1
read_mode func

# setup and hold
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -case_ports -slew_margin 10
repair_setup_and_hold
detailed_placement
check_placement

write_db $results/5_cts.odb
write_def $results/5_cts.def

estimate_parasitics -placement
top_report 5_cts
