foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
source flow/port_net_names.tcl
rename_port_nets
read_spef $::env(SPEF)

# The port budgets count from the register nearest the mean clock arrival,
# which the sign-off helper finds on the routed tree while the constraints
# are read. The written file keeps that register as the reference pin of
# each budget and has no call to the helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(OUTPUT)

# write_sdc leaves out set_units while its numbers are in the units that the
# constraints set, so their set_units line is put back at the head.
set file [open $::env(SDC_FILE)]
set units [regexp -all -inline -line {^set_units .*$} [read $file]]
close $file
set file [open $::env(OUTPUT)]
set text [join [concat $units [list [read $file]]] \n]
close $file
set file [open $::env(OUTPUT) w]
puts -nonewline $file $text
close $file

set faults [regexp -all -inline -line {^.*(?:\msource\M|/opt/signoff).*$} $text]
if {[llength $faults]} {
    error "handoff: $::env(OUTPUT) still reads other files: [lindex $faults 0]"
}
puts "handoff: wrote $::env(OUTPUT), [llength [split $text \n]] lines"
