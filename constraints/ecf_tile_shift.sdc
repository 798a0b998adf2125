set period 10000
set_units -time ps -capacitance fF

# scan clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drive and load
set inputs [get_ports {rst_n in_* cfg_* scan_en scan_in*}]
set outputs [get_ports {out_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# port budget
# scan_en is left free and timed like every other port, so shift and capture
# are both covered at this clock. Holding it at 1 would also stop the bank
# clock gates from passing edges in the timer and leave the banks untimed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_share $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $top_share $outputs
set_output_delay {*}$outside -min 0 $outputs
