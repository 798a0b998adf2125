# Writes a copy of a timing view with the setup check of one input made
# later by a number of ps, as a bad input for the model check.
lassign $argv source output pin shift

set file [open $source]
set text [read $file]
close $file

set start [string first "pin(\"$pin\")" $text]
set setup [string first "timing_type : setup_rising;" $text $start]
set end [string first "timing()" $text $setup]
set next [string first "pin(" $text $setup]
if {$start < 0 || $setup < 0} {
    error "fault: no setup check of $pin in $source"
}
if {$end < 0 || ($next >= 0 && $next < $end)} {
    set end $next
}
set lines {}
foreach line [split [string range $text $setup [expr {$end - 1}]] \n] {
    if {[regexp {^\s*(values\(|")} $line]} {
        set line [subst [regsub -all {(-?[0-9]+(?:\.[0-9]+)?)} [string map {[ \\[ $ \\$ \\ \\\\} $line] "\[format %.2f \[expr {\\1 + $shift}\]\]"]]
    }
    lappend lines $line
}
set file [open $output w]
puts -nonewline $file [string range $text 0 [expr {$setup - 1}]][join $lines \n][string range $text $end end]
close $file
