source flow/liberty_arcs.tcl
set view [liberty_arcs $::env(VIEW)]
set design $::env(DESIGN)
set slew $::env(PORT_SLEW)
set load $::env(PORT_LOAD)

foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
}

# The database is the plain netlist with its parasitics. The model is the
# view as one instance in a wrapper with the design's ports.
if {$::env(SIDE) eq "database"} {
    read_verilog $::env(NETLIST)
    link_design $design
} else {
    read_liberty $::env(VIEW)
    set file [open $::env(NETLIST)]
    set netlist [read $file]
    close $file
    if {![regexp "module $design\\s*\\((\[^;\]*)\\);" $netlist -> ports]} {
        error "model: no module $design in $::env(NETLIST)"
    }
    set declared [regexp -all -inline -line {^\s*(?:input|output)\s[^;]*;} $netlist]
    set names [lmap port [split $ports ,] { string trim $port }]
    set wrapper [open $::env(WORK)/wrapper.v w]
    puts $wrapper "module ${design}_model ([join $names {, }]);"
    puts $wrapper [join $declared \n]
    puts $wrapper "$design u_model ([join [lmap name $names { format .%s(%s) $name $name }] {, }]);"
    puts $wrapper endmodule
    close $wrapper
    read_verilog $::env(WORK)/wrapper.v
    link_design ${design}_model
}

# measurement constraints
# Every port sees the same slew and load on both sides, with no driving
# cell and no uncertainty, so that each figure is the arc itself. The clocks
# keep their periods, because the views also hold paths between them. The
# views hold the functional mode.
set file [open $::env(CLOCK_SDC)]
set periods {}
foreach {line name period} [regexp -all -inline -line {^create_clock -name (\S+) -period (\S+) } [read $file]] {
    dict set periods $name $period
}
close $file
foreach clock [dict get $view clocks] {
    if {![dict exists $periods $clock]} {
        error "model: no period of $clock in $::env(CLOCK_SDC)"
    }
    create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
}
set_propagated_clock [all_clocks]
foreach port {scan_en test_mode} {
    if {[llength [get_ports -quiet $port]]} {
        set_case_analysis 0 [get_ports $port]
    }
}
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]

# Runs the commands of one kind from the constraints that the flow wrote.
proc apply_constraints {path command} {
    set file [open $path]
    set lines [regexp -all -inline -line "^$command .*\$" [read $file]]
    close $file
    if {![llength $lines]} {
        error "model: no $command in $path"
    }
    foreach line $lines {
        eval $line
    }
}

# The database is timed with and without the derates of the constraints and
# the flow's hook, so that a difference can be traced to one of them.
if {$::env(DERATE_SDC) ne ""} {
    apply_constraints $::env(DERATE_SDC) set_timing_derate
}
if {$::env(HOOK) ne ""} {
    source $::env(HOOK)
}

# The crosstalk of the flow's hook depends on when each net switches, so one
# timing takes the input budgets of the constraints as they stand.
if {$::env(BUDGET_SDC) ne ""} {
    apply_constraints $::env(BUDGET_SDC) set_input_delay
} else {
    foreach {port clock} [dict get $view inputs] {
        set_input_delay 0 -clock $clock [get_ports $port]
    }
}
foreach {port clock} [dict get $view outputs] {
    set_output_delay 0 -clock $clock [get_ports $port]
}
if {$::env(SIDE) eq "database"} {
    read_spef $::env(SPEF)
}

# figures
set rows {}
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    lindex $ends 0
}
# Setup and hold at an input count from the time that the data leave it.
proc start {end} {
    get_property [lindex [get_property $end points] 0] arrival
}
foreach {port clock} [dict get $view inputs] {
    set end [worst -from [get_ports $port] -path_delay max]
    lappend rows [list setup $port $clock \
        [expr {$end eq "" ? "-" : [dict get $periods $clock] - [get_property $end slack] - [start $end]}]]
    set end [worst -from [get_ports $port] -path_delay min]
    lappend rows [list hold $port $clock [expr {$end eq "" ? "-" : [start $end] - [get_property $end slack]}]]
}
foreach {port clock} [dict get $view outputs] {
    set end [worst -to [get_ports $port] -path_delay max]
    lappend rows [list output_late $port $clock [expr {$end eq "" ? "-" : [get_property $end arrival]}]]
    set end [worst -to [get_ports $port] -path_delay min]
    lappend rows [list output_early $port $clock [expr {$end eq "" ? "-" : [get_property $end arrival]}]]
}

# clock insertion delay
# On the database it is the earliest and latest arrival at the registers,
# into the tiles where the top has them. The model gives it as its clock
# tree tables, read at the port slew.
foreach clock [dict get $view clocks] {
    with_output_to_variable text {
        report_clock_latency -include_internal_latency -clock $clock -digits 3
    }
    set lines [split $text \n]
    foreach edge {rise fall} {
        set at [lsearch -exact $lines "$edge -> $edge"]
        set total [lsearch -regexp -start [expr {max($at, 0)}] $lines {^\s*[-0-9.]+\s+[-0-9.]+\s+latency\s*$}]
        if {$at < 0 || $total < 0} {
            error "model: no $edge latency of $clock in:\n$text"
        }
        lassign [lindex $lines $total] early late
        lappend rows [list insertion_early_$edge $clock $clock $early]
        lappend rows [list insertion_late_$edge $clock $clock $late]
    }
}

set file [open $::env(OUTPUT) w]
foreach row $rows {
    puts $file [join $row \t]
}
close $file
puts "model: [llength $rows] figures of $design on the $::env(SIDE) side"
