set period 831.67
set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan enable tied off
# scan_en only selects the scan input of every flop and opens the bank clock
# gates in test, so functional timing holds it at 0.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set functional_inputs [get_ports {rst_n in_* cfg_*}]
set functional_outputs [get_ports out_*]
# The timing views are written without a driver on clk, because the model
# would add that cell's delay to every arc while the top drives clk itself.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $functional_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 10 $functional_outputs
set_load 10 [get_ports scan_out*]

# tile to top budget
# The top takes 60% of the period on every tile port path and the tile the
# rest, counted from the mean clock arrival at the tile registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_share $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $top_share $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# scan ports
# The chains only shift with scan_en high, which this mode holds low, so the
# scan ports carry no functional data. They keep the same budget as the
# functional ports to avoid unconstrained ends.
set_input_delay {*}$outside -max $top_share [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
