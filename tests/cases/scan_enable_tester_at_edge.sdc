# A tester that changes scan_en at the clock edge at the pins, as if the
# tree's delay alone kept it clear of the flops' clock.
set_input_delay -clock clk 0 [get_ports scan_en]
if {[llength [get_clocks -quiet hclk]]} {
    set_input_delay -clock hclk -add_delay 0 [get_ports scan_en]
}
