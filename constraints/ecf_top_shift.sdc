set period 10000
set_units -time ps -capacitance fF

# scan clocks
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period $period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls held
# Shift holds scan_en and test_mode at 1, so every flop takes its scan input
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# The pins keep their functional budgets, only the period is longer. The last
# scan chain is the fabric one.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [get_ports {xtal_* rst_n}]
set core_outputs [get_ports clu_*]
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
foreach port [get_ports {scan_in* scan_out*}] {
    regexp {^(scan_in|scan_out)\[([0-9]+)\]$} [get_full_name $port] -> kind chain
    set side [expr {$chain == $fabric_chain ? "fabric" : "core"}]
    lappend ${side}_[expr {$kind eq "scan_in" ? "inputs" : "outputs"}] $port
}
set_input_delay {*}$core_outside -max 330 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 375 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$fabric_outside -max 2000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 2000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# With the synchronizers bypassed, rst_n also resets the fabric side
# directly. Both clocks run on one 10 ns waveform in shift, so its core budget
# times those paths too.

# synchronizer first stages
proc data_pins {pattern} {
    get_pins -of_objects [get_cells $pattern] -filter "name == D"
}
set run_first [data_pins u_config.u_run_sync.stage1*]
set capture [data_pins {u_config.threshold* u_config.factor* u_config.tile_mask*}]
set status_first [data_pins {u_status_sync.u_error_sync.stage1* u_status_sync.u_lock_lost_sync.stage1*
    u_status_sync.u_locked_sync.stage1* u_status_sync.u_idle_sync.stage1*}]

# RUN into the core
# The two clocks stay asynchronous in test, and no chain crosses between
# them, so the functional crossings keep a bound of one period and no hold.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $run_first $period
set_false_path -hold -from [get_clocks hclk] -to $run_first

# threshold, factor and tile mask into the core
# Loaded only at the core edge after a rise of the synchronized RUN, while the
# fabric registers are stable, for the reasons that the functional
# constraints give.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to $capture $period
set_false_path -hold -from [get_clocks hclk] -to $capture

# status into the fabric
# Each bit enters through its own two-flop synchronizer, as in functional
# mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to $status_first $period
set_false_path -hold -from [get_clocks clk] -to $status_first
