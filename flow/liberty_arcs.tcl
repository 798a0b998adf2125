# Reads the port arcs of a one-cell timing view: its clock pins, and the
# clock of each input's setup and hold checks and of each output's arcs. An
# arc of a kind that this reader does not know stops the run.
proc liberty_arcs {path} {
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set clocks {}
    set inputs {}
    set outputs {}
    set stack {}
    set pin ""
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> group name]} {
            lappend stack $group
            switch $group {
                pin {
                    set pin $name
                    set clock 0
                }
                timing {
                    set related ""
                    set type ""
                }
            }
            continue
        }
        if {$line eq "\}"} {
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            if {$group eq "timing" && $pin ne ""} {
                switch $type {
                    setup_rising - hold_rising {
                        if {![dict exists $inputs $pin]} {
                            dict set inputs $pin $related
                        }
                    }
                    rising_edge {
                        if {![dict exists $outputs $pin]} {
                            dict set outputs $pin $related
                        }
                    }
                    min_clock_tree_path - max_clock_tree_path - min_pulse_width - minimum_period {}
                    default {
                        error "liberty: arc $type of pin $pin not read in $path"
                    }
                }
            }
            if {$group eq "pin"} {
                if {$clock} {
                    lappend clocks $pin
                }
                set pin ""
            }
            continue
        }
        if {[regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            switch $key {
                clock { set clock [expr {$value eq "true"}] }
                related_pin { set related $value }
                timing_type { set type $value }
            }
        }
    }
    if {[llength $stack]} {
        error "liberty: $path ends inside [lindex $stack end]"
    }
    if {![llength $clocks]} {
        error "liberty: no clock pin in $path"
    }
    dict create clocks $clocks inputs $inputs outputs $outputs
}
