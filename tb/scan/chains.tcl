# Each chain is traced from scan_in[k] to scan_out[k] and written as one
# line: chain, flops, inversions. A macro's chains come from the table of its
# own netlist.

lassign $argv netlist_file module chain_limit table_file macro macro_table

proc fail {message} {
    puts "scan chains: FAIL $message"
    exit 1
}

# module text
set channel [open $netlist_file]
set text [read $channel]
close $channel
if {![regexp -indices "(?:^|\n)\\s*module\\s+$module\\s*\\(" $text start]} {
    fail "no module $module in $netlist_file"
}
set end [string first "\nendmodule" $text [lindex $start 1]]
set text [string range $text [lindex $start 1] $end]

proc net_key {name} {
    string trim $name
}

# Bus pins are connected as a concatenation, most significant bit first.
proc pin_nets {expression} {
    set expression [string trim $expression]
    if {[regexp {^\{(.*)\}$} $expression -> inner]} {
        return [lreverse [lmap part [split $inner ,] {net_key $part}]]
    }
    list [net_key $expression]
}

# instances and loads
set scan_flops 0
foreach statement [lrange [split $text ";"] 1 end] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        set name "assign:[net_key $left]"
        set cell($name) ASSIGN
        set pins($name) [list A [net_key $right] Y [net_key $left]]
        lappend loads([net_key $right]) [list $name A]
        continue
    }
    if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> master name body]} {
        continue
    }
    if {$master in {input output inout wire module}} {
        continue
    }
    set cell($name) $master
    set pins($name) {}
    foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $body] {
        set nets [pin_nets $expression]
        if {[llength $nets] == 1} {
            lappend pins($name) $pin [lindex $nets 0]
            lappend loads([lindex $nets 0]) [list $name $pin]
        } else {
            set bit 0
            foreach net $nets {
                lappend pins($name) "$pin\[$bit\]" $net
                lappend loads($net) [list $name "$pin\[$bit\]"]
                incr bit
            }
        }
    }
    if {[string match SDFH* $master]} {
        incr scan_flops
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        fail "$name ($master) is a register outside the scan chains"
    }
}

proc pin_net {name pin} {
    dict get $::pins($name) $pin
}

# macro chains
if {$macro ne ""} {
    set channel [open $macro_table]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 3} {
            lassign $line chain flops inversions
            set macro_chain($chain) [list $flops $inversions]
        }
    }
    close $channel
}

# Next chain element behind a net, through buffers and inverters: a flop's
# SI, a macro's chain input or the chain's own output port.
proc next_element {net chain} {
    set found {}
    set queue [list [list $net 0 0]]
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net inversions depth
        if {$depth > 32} {
            fail "chain $chain: buffer path over 32 stages at $net"
        }
        if {$net eq "scan_out\[$chain\]"} {
            lappend found [list port $chain $inversions]
        } elseif {[regexp {^scan_out\[(\d+)\]$} $net -> other]} {
            fail "chain $chain reaches scan_out\[$other\]"
        }
        if {![info exists ::loads($net)]} {
            continue
        }
        foreach load $::loads($net) {
            lassign $load name pin
            set master $::cell($name)
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $name $inversions]
            } elseif {$master eq $::macro && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                lappend found [list macro [list $name $bit] $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|ASSIGN)} $master]} {
                lappend queue [list [pin_net $name Y] $inversions [expr {$depth + 1}]]
            } elseif {$pin eq "A" && [regexp {^(CK)?INV} $master]} {
                lappend queue [list [pin_net $name Y] [expr {$inversions + 1}] [expr {$depth + 1}]]
            }
        }
    }
    if {[llength $found] != 1} {
        fail "chain $chain: [llength $found] successors at $net ([lmap entry $found {lindex $entry 1}])"
    }
    lindex $found 0
}

# chains
set chains 0
while {[info exists loads(scan_in\[$chains\])]} {
    incr chains
}
if {$chains == 0} {
    fail "no scan_in ports in $module"
}

set table {}
set own_flops 0
set longest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops 0
    set inversions 0
    set net "scan_in\[$chain\]"
    while 1 {
        lassign [next_element $net $chain] kind element path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            break
        }
        if {$kind eq "flop"} {
            if {[info exists on_chain($element)]} {
                fail "chain $chain: $element is already on chain $on_chain($element)"
            }
            set on_chain($element) $chain
            incr flops
            incr own_flops
            incr inversions
            set net [pin_net $element QN]
        } else {
            lassign $element name bit
            if {![info exists macro_chain($bit)]} {
                fail "chain $chain: no table entry for $macro chain $bit"
            }
            lassign $macro_chain($bit) macro_flops macro_inversions
            incr flops $macro_flops
            incr inversions $macro_inversions
            set net [pin_net $name "scan_out\[$bit\]"]
        }
    }
    if {$flops > $chain_limit} {
        fail "chain $chain holds $flops flops, over $chain_limit"
    }
    # the tester expects one inversion for each flop
    if {($inversions - $flops) % 2} {
        fail "chain $chain of $flops flops inverts $inversions times"
    }
    set longest [expr {max($longest, $flops)}]
    lappend table "$chain $flops $inversions"
}

if {$own_flops != $scan_flops} {
    fail "$own_flops of the $scan_flops scan flops of $module are on a chain"
}

# scan enable tree
# Every SE pin of a scan flop and a clock gate, and a macro's scan_en, must
# hang on the port through buffers and pairs of inverters alone. A register
# in the tree would stop flops in shift whenever it holds a 0. The walk stops
# at 64 levels, which only a loop reaches: the top's repairs left branches
# 35 levels deep.
set tree_pins 0
set tree_cells 0
set queue [list [list scan_en 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inversions depth
    if {$depth > 64 || ![info exists loads($net)]} {
        continue
    }
    foreach load $loads($net) {
        lassign $load name pin
        set master $cell($name)
        if {($pin eq "SE" && [regexp {^(SDFH|ICG)} $master]) || ($pin eq "scan_en" && $master eq $macro)} {
            if {$inversions % 2} {
                fail "$name ($master) takes scan_en inverted"
            }
            set enabled($name) 1
            incr tree_pins
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|ASSIGN)} $master]} {
            incr tree_cells
            lappend queue [list [pin_net $name Y] $inversions [expr {$depth + 1}]]
        } elseif {$pin eq "A" && [regexp {^(CK)?INV} $master]} {
            incr tree_cells
            lappend queue [list [pin_net $name Y] [expr {$inversions + 1}] [expr {$depth + 1}]]
        }
    }
}
foreach name [array names cell] {
    set master $cell($name)
    if {([regexp {^(SDFH|ICG)} $master] || $master eq $macro) && ![info exists enabled($name)]} {
        fail "$name ($master) takes its scan enable from elsewhere than the scan_en port"
    }
}

set channel [open $table_file w]
puts $channel [join $table "\n"]
close $channel
puts "scan chains: $module, $chains chains, $scan_flops own scan flops, longest $longest,\
    scan_en to $tree_pins pins through $tree_cells buffers and inverters"
