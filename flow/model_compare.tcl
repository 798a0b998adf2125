# Compares one level's timing view at one corner with its database, figure
# by figure. The reference is the database timed plainly, as flat timing
# does, with the derates of the constraints. Where the view differs from it by
# more than the tolerance, the other timings of the database tell why: the
# view may match the database with the flow's sign-off aim, or without the
# derates. A view that lies outside all of them is counted as unexplained,
# and a figure that a session left out stops the run.
lassign $argv report tolerance model reference
set others [lrange $argv 4 end]

proc figures {path} {
    set figures {}
    set file [open $path]
    foreach line [split [string trimright [read $file] \n] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 4} {
            error "compare: line not read in $path: $line"
        }
        lassign $fields kind port clock value
        dict set figures "$kind $port" $value
    }
    close $file
    if {![dict size $figures]} {
        error "compare: no figures in $path"
    }
    return $figures
}

set view [figures $model]
set timings [dict create reference [figures $reference]]
foreach {name path} $others {
    dict set timings $name [figures $path]
}

# Each other timing explains a difference when the view is within the
# tolerance of it. Between the derated and the plain timings, the view holds
# part of the derates.
set causes {
    derated_aim "the view holds the flow's sign-off aim on top of the derates"
    budget "the view holds the sign-off aim, with crosstalk timed at the input budgets"
    nominal "the view holds neither the derates nor the aim"
    aim "the view holds the sign-off aim but not the derates"
}
set between "the view holds part of the derates"

set rows {}
set missing {}
set unexplained 0
dict for {figure value} $view {
    set values [dict create]
    dict for {name figures} $timings {
        if {![dict exists $figures $figure] || ![string is double -strict [dict get $figures $figure]]} {
            lappend missing "$figure ($name)"
            continue
        }
        dict set values $name [dict get $figures $figure]
    }
    if {![string is double -strict $value]} {
        lappend missing "$figure (view)"
        continue
    }
    if {[dict size $values] != [dict size $timings]} {
        continue
    }
    set difference [expr {$value - [dict get $values reference]}]
    set cause ""
    if {abs($difference) > $tolerance} {
        dict for {name text} $causes {
            if {abs($value - [dict get $values $name]) <= $tolerance} {
                set cause $text
                break
            }
        }
        set low [tcl::mathfunc::min {*}[dict values $values]]
        set high [tcl::mathfunc::max {*}[dict values $values]]
        if {$cause eq "" && $value >= $low - $tolerance && $value <= $high + $tolerance} {
            set cause $between
        }
        if {$cause eq ""} {
            set cause UNEXPLAINED
            incr unexplained
        }
    }
    lappend rows [list {*}$figure [dict get $values reference] $value $difference $cause]
}

# summary by kind, then the figures over the tolerance, worst first
set lines {}
set kinds [lsort -unique [lmap row $rows { lindex $row 0 }]]
lappend lines [format "%-22s %7s %7s %9s %9s" kind figures over "worst ps" "mean ps"]
foreach kind $kinds {
    set differences [lmap row $rows { if {[lindex $row 0] eq $kind} { lindex $row 4 } else continue }]
    set worst [lindex [lsort -command {apply {{a b} { expr {abs($b) > abs($a) ? 1 : abs($b) < abs($a) ? -1 : 0} }}} $differences] 0]
    set over [llength [lmap difference $differences { if {abs($difference) > $tolerance} { set difference } else continue }]]
    lappend lines [format "%-22s %7d %7d %9.1f %9.1f" $kind [llength $differences] $over $worst \
        [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
}
lappend lines "" [format "%-22s %-22s %9s %9s %9s  %s" kind port database view difference cause]
foreach row [lsort -decreasing -command {apply {{a b} { expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4]) ? 1 : 0} }}} $rows] {
    lassign $row kind port reference value difference cause
    if {$cause ne ""} {
        lappend lines [format "%-22s %-22s %9.1f %9.1f %9.1f  %s" $kind $port $reference $value $difference $cause]
    }
}
if {[llength $missing]} {
    error "compare: [llength $missing] figures missing or not numbers, first: [lindex $missing 0]"
}
lappend lines "" "unexplained: $unexplained of [llength $rows] figures over $tolerance ps"
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join [lrange $lines 0 [llength $kinds]] \n]
puts [lindex $lines end]
