# A tester that changes scan_en 100 ps before the clock edge at the pins
# leaves the tree less than its own delay.
set_input_delay -clock clk [expr {[get_property [get_clocks clk] period] - 100}] [get_ports scan_en]
