set period 831.67
set fabric_period 4000
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls tied off
# Both only select scan paths and the reset synchronizer bypass, so
# functional timing holds them at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drive and load
set core_inputs [get_ports xtal_*]
set core_outputs [get_ports clu_*]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# crystal streams and cluster lanes
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 330 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 375 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AHB-Lite slave
set fabric_outside [at_mean_arrival hclk]
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan ports
# The chains carry no data while scan_en is 0. Their ports still get the
# budgets of the functional ports of their clock, so that no end is left
# unconstrained. The last chain is the fabric one.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
set fabric_scan_inputs {}
set fabric_scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
    regexp {^(scan_in|scan_out)\[([0-9]+)\]$} [get_full_name $port] -> kind chain
    set side [expr {$chain == $fabric_chain ? "fabric" : "core"}]
    set direction [expr {$kind eq "scan_in" ? "inputs" : "outputs"}]
    lappend ${side}_scan_$direction $port
}
set_input_delay {*}$core_outside -max 330 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 375 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 2000 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# chain ports in functional mode
# scan_en is held at 0 in this mode, so no scan flop takes its SI input and
# no chain carries data to a scan_out port. The chain ports are timed in the
# shift mode, at its own clock.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# synchronizer first stages
proc data_pins {pattern} {
    get_pins -of_objects [get_cells $pattern] -filter "name == D"
}
set core_reset_first [data_pins u_core_reset_sync.stage1*]
set fabric_reset_first [data_pins u_status_sync.u_reset_sync.stage1*]
set run_first [data_pins u_config.u_run_sync.stage1*]
set capture [data_pins {u_config.threshold* u_config.factor* u_config.tile_mask*}]
set status_first [data_pins {u_status_sync.u_error_sync.stage1* u_status_sync.u_lock_lost_sync.stage1*
    u_status_sync.u_locked_sync.stage1* u_status_sync.u_idle_sync.stage1*}]

# core reset pin
# rst_n is asserted and released without regard to either clock. Its budget
# counts from the fabric clock, whose tree is short, so that the same budget
# can bound it into the core: there it is sampled only by the first stage of
# the core reset synchronizer, bounded by one core period for the wire from
# the south edge, and hold is meaningless.
set_input_delay {*}$fabric_outside -max 330 [get_ports rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first $period
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# core reset into the fabric side
# The status edge detectors hold while the fabric copy of the core reset
# reads 0. The error and lock-lost toggles that the core reset clears change
# two core edges after the core synchronizer's first stage samples the pin,
# so the copy's first stage must see the pin before the toggles' own
# synchronizers see them cleared, or a core reset alone reports an error. One
# core period from the pin keeps that order, as it bounds the core's first
# stage, and hold is meaningless.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $fabric_reset_first $period
set_false_path -hold -from [get_ports rst_n] -to $fabric_reset_first

# RUN into the core
# RUN enters the core only through its two-flop synchronizer. The bound of one
# core period keeps the resolution time of the first stage, and hold is
# meaningless between asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $run_first $period
set_false_path -hold -from [get_clocks hclk] -to $run_first

# threshold, factor and tile mask into the core
# The capture flops load only at the core edge after a rise of the
# synchronized RUN; the delayed copy of RUN has no reset, so a core reset
# loads nothing. The fabric registers change only by a write while RUN is 0,
# or at an hresetn edge, which clears RUN at the same edge. They are
# therefore stable from a fabric cycle before RUN rises until RUN falls. With
# RUN's wire bounded by one core period above, the capture comes at most four
# core periods (3.33 ns) after RUN's fabric edge, before the next fabric edge
# (4 ns), at which hresetn could clear them. One core period bounds the bits'
# own wires, and hold is meaningless.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $capture $period
set_false_path -hold -from [get_clocks hclk] -to $capture

# status into the fabric
# Error and lock-lost toggles and the locked and idle levels enter the fabric
# only through two-flop synchronizers, each bit on its own. One fabric period
# bounds the wire from the farthest tile, and hold is meaningless between
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $status_first $fabric_period
set_false_path -hold -from [get_clocks clk] -to $status_first
