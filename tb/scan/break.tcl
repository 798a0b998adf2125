# Writes a copy of a netlist with a fault in its scan chains: "cut" ties the
# SI pin of the middle scan flop (in file order) low, "swap" exchanges the SI
# nets of the first scan flop and the middle one.

lassign $argv fault netlist_file copy_file

set channel [open $netlist_file]
set text [read $channel]
close $channel

set pins [regexp -all -inline -indices {SDFHx\d_ASAP7_75t_\w+\s+(?:\\\S+|\S+)\s*\([^;]*?\.SI\(([^()]*)\)} $text]
set flops [expr {[llength $pins] / 2}]
if {$flops < 2} {
    puts "scan break: FAIL only $flops scan flops in $netlist_file"
    exit 1
}
set first [lindex $pins 1]
set middle [lindex $pins [expr {($flops / 2) * 2 + 1}]]
set first_net [string range $text {*}$first]
set middle_net [string range $text {*}$middle]

# the later range is replaced first, so the earlier one keeps its offsets
switch $fault {
    cut {
        set text [string replace $text {*}$middle "1'b0"]
        puts "scan break: SI of scan flop [expr {$flops / 2}] of $flops cut from $middle_net"
    }
    swap {
        set text [string replace $text {*}$middle $first_net]
        set text [string replace $text {*}$first $middle_net]
        puts "scan break: SI of scan flops 0 and [expr {$flops / 2}] of $flops swapped\
            ($first_net, $middle_net)"
    }
    default {
        puts "scan break: FAIL unknown fault $fault"
        exit 1
    }
}

set channel [open $copy_file w]
puts -nonewline $channel $text
close $channel
