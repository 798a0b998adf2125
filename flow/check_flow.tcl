# Holds the flow's last reports of each level to non-negative slack and a
# clean router check. A miss passes only when signoff/pending lists its key.
# Arguments: pairs of key and report, where the key names what is read.

set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $stream
}

set failures 0
proc verdict {key ok text} {
    global failures pending
    if {$ok} {
        puts "pass  $key  $text"
    } elseif {$key in $pending} {
        puts "open  $key  $text"
    } else {
        puts "FAIL  $key  $text"
        incr failures
    }
}

proc figure {report pattern} {
    if {![file exists $report]} {
        return ""
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    # the words of the key may stand apart on one line, as in
    # "func fast wns 178.0 ps tns 0.0 ps hold 7.7 ps"
    set words [join [split $pattern " "] " (?:.* )?"]
    if {[regexp -line "^$words (-?\[0-9.\]+) ps" $text -> value]} {
        return $value
    }
    return ""
}

foreach {key report} $argv {
    switch -glob $key {
        *_drc {
            if {![file exists $report]} {
                verdict $key 0 "no router check report $report"
                continue
            }
            set stream [open $report]
            set markers [regexp -all -line {^violation type} [read $stream]]
            close $stream
            verdict $key [expr {$markers == 0}] "$markers router violations in $report"
        }
        default {
            set pattern [string map {_ " "} [regsub {^[a-z]+_[a-z]+_} $key ""]]
            set value [figure $report $pattern]
            if {$value eq ""} {
                verdict $key 0 "no '$pattern' figure in $report"
            } else {
                verdict $key [expr {$value >= 0}] "$pattern $value ps in $report"
            }
        }
    }
}

if {$failures} {
    puts "FLOW CHECK FAIL: $failures"
    exit 1
}
puts "FLOW CHECK PASS"
