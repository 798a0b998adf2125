foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# A constraint whose object is missing is only a warning, so every warning
# while the file is read fails the check.
with_output_to_variable text {
    read_sdc $::env(SDC_FILE)
}
puts -nonewline $text
set warnings [regexp -all -inline -line {^\[WARNING.*$} $text]
if {[llength $warnings]} {
    error "handoff: $::env(SDC_FILE) read back with [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set file [open $::env(SDC_FILE)]
set delays [llength [regexp -all -inline -line {^set_(?:input|output)_delay\M} [read $file]]]
close $file
set clocks [llength [all_clocks]]
if {!$clocks || !$delays} {
    error "handoff: $::env(SDC_FILE) read back with $clocks clocks and $delays port delays"
}
puts "handoff: $::env(SDC_FILE) reads back on its own with $clocks clocks, $delays port delays and no warnings"
