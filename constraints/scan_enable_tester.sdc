# scan_en from the tester
# Read after either level's shift constraints. The tester changes scan_en
# half a shift period after the clock edge at the pins, so the tree has half
# a period before the next edge for setup, and the flops' clock arrives well
# before the change for hold. Both clocks shift on one waveform, so scan_en
# is timed from hclk as well, for the fabric chain's flops.
unset_case_analysis [get_ports scan_en]
set tester_delay [expr {0.5 * [get_property [get_clocks clk] period]}]
set_input_delay -clock clk $tester_delay [get_ports scan_en]
if {[llength [get_clocks -quiet hclk]]} {
    set_input_delay -clock hclk -add_delay $tester_delay [get_ports scan_en]
}
