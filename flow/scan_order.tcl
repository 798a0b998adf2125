source flow/scan_stitch.tcl

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    return ""
}

# The scan flop whose QN drives a net, through buffers if any, or "" where
# a port or a tile pin comes first.
proc scan_source {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {[$inst isBlock]} {
            return ""
        }
        set input [scan_buffer_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The port behind a chain's first net, and the inverters on the way.
proc scan_port {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $inversions]
        }
        set driver [scan_driver $net]
        if {$driver eq "" || [[$driver getInst] isBlock]} {
            return {}
        }
        set inst [$driver getInst]
        if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
            incr inversions
        }
        set input [scan_buffer_input $inst]
        if {$input eq ""} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

proc scan_fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The pin where the path to a scan_out port begins, the chain's last flop,
# and the inverters from that pin to the port. Repair may have let that path
# share buffers with the flop's functional loads, so the pin is taken after
# the last cell that drives anything else, and that cell keeps its input.
proc scan_tail {bterm} {
    set net [$bterm getNet]
    set pin ""
    set own 1
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [scan_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            return [list $pin $inst $inversions]
        }
        if {[$inst isBlock]} {
            return {}
        }
        set input [scan_buffer_input $inst]
        if {$input eq ""} {
            return {}
        }
        if {$own && [scan_fanout $net] == 1} {
            set pin $input
            if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
                incr inversions
            }
        } else {
            set own 0
        }
        set net [$input getNet]
    }
    return {}
}

proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [scan_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [scan_buffer_input $inst]
        }
        set net [$input getNet]
    }
    error "scan order: no clock port behind [$inst getName]"
}

proc scan_distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Counts the links whose flops hang on different clock nets, and the wire
# of all links as the sum of their Manhattan lengths in um.
proc scan_link_figures {runs} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set crossing 0
    set wire 0
    foreach members $runs {
        foreach previous [lrange $members 0 end-1] next [lrange $members 1 end] {
            if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
                incr crossing
            }
            incr wire [scan_distance $previous $next]
        }
    }
    list $crossing [expr {round(double($wire) / $dbu)}]
}

# Orders the flops of one partition by clock tree leaf. Leaf groups run in a
# serpentine over bands of 5.4 um by their centre. Inside a group each flop
# is followed by its nearest unvisited neighbour, from the flop nearest to
# where the previous group ended. The flops of one leaf lie within 2 ps of
# each other, while a link between two leaves loses the derate credit of
# the tree below their common buffer (about 13 ps at FF), so the order goes
# by place inside a leaf rather than by clock arrival.
proc scan_order_partition {flops} {
    set band [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set row [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys] / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $leaf]
    }

    set order {}
    set position ""
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $entry row key leaf
        set left [dict get $groups $leaf]
        if {$position eq ""} {
            set ranked [lmap inst $left {
                list [expr {$row % 2 ? -[lindex [$inst getLocation] 0] : [lindex [$inst getLocation] 0]}] $inst
            }]
            set position [lindex [lsort -integer -index 0 $ranked] 0 1]
        }
        while {[llength $left]} {
            set best 0
            set best_distance [scan_distance $position [lindex $left 0]]
            for {set index 1} {$index < [llength $left]} {incr index} {
                set distance [scan_distance $position [lindex $left $index]]
                if {$distance < $best_distance} {
                    lassign [list $index $distance] best best_distance
                }
            }
            set position [lindex $left $best]
            lappend order $position
            set left [lreplace $left $best $best]
        }
    }
    return $order
}

# Stitches the chains again by clock tree leaf once the tree is built. Only
# the SI pins and the pins that take each chain's last QN change. A chain
# keeps its ports and the nets on them, and stays in its partition, the
# flops of one clock port. Runs are paired with chains by index, or with
# "x" by the middle of their ends against the x of their scan_in ports.
proc scan_order_by_tree {pairing chain_length} {
    set block [ord::get_db_block]

    # chains as stitched
    set chains [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set tail [scan_tail $bterm]
        if {![llength $tail]} {
            continue
        }
        lassign $tail pin last tail_inversions
        set members [list $last]
        while {[set previous [scan_source [[[lindex $members 0] findITerm SI] getNet]]] ne ""} {
            set members [linsert $members 0 $previous]
            if {[llength $members] > $chain_length} {
                error "scan order: chain $chain is longer than $chain_length or closes on itself"
            }
        }
        set head [[[lindex $members 0] findITerm SI] getNet]
        lassign [scan_port $head] port head_inversions
        if {$port ne "scan_in\[$chain\]" || $pin eq ""} {
            error "scan order: chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\] through buffers"
        }
        dict set chains $chain [dict create head $head tail $pin members $members \
            partition [scan_clock_root $last] inversions [expr {$head_inversions + $tail_inversions}]]
    }

    # partitions
    set partitions [dict create]
    dict for {chain fields} $chains {
        dict lappend partitions [dict get $fields partition] $chain
    }

    dict for {partition indices} $partitions {
        set indices [lsort -integer $indices]
        set flops {}
        set before {}
        foreach chain $indices {
            set members [dict get $chains $chain members]
            lappend before $members
            foreach inst $members {
                if {[scan_clock_root $inst] ne $partition} {
                    error "scan order: [$inst getName] of chain $chain is not clocked by $partition"
                }
            }
            lappend flops {*}$members
        }
        set runs [chain_runs [scan_order_partition $flops] [llength $indices] $chain_length]

        if {$pairing eq "x"} {
            set ranked [lmap run $runs {
                list [expr {([lindex [[lindex $run 0] getLocation] 0] + [lindex [[lindex $run end] getLocation] 0]) / 2}] $run
            }]
            set runs [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
            set ranked [lmap chain $indices {
                list [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin] $chain
            }]
            set indices [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
        }

        # A chain must not end on a synchronizer's first stage, whose output
        # would then be seen raw at the port, so the last other flop is moved
        # to the end.
        set runs [lmap members $runs {
            for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
                if {![regexp {sync.*stage1} [[lindex $members $tail] getName]]} {
                    break
                }
            }
            concat [lreplace $members $tail $tail] [list [lindex $members $tail]]
        }]

        # stitch
        foreach inst $flops {
            [$inst findITerm SI] disconnect
        }
        foreach chain $indices members $runs {
            set previous [dict get $chains $chain head]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
            }
            # The tester expects one inversion for each flop. Where the
            # ports' own paths invert an odd number of times, an inverter
            # beside the last flop restores that.
            if {[dict get $chains $chain inversions] % 2} {
                set last [lindex $members end]
                set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] \
                    "scan_order_inverter_$chain"]
                set net [odb::dbNet_create $block "scan_order_inverter_${chain}_net"]
                [$inverter findITerm A] connect $previous
                [$inverter findITerm Y] connect $net
                lassign [$last getLocation] x y
                $inverter setLocation $x $y
                $inverter setPlacementStatus PLACED
                set previous $net
            }
            set tail [dict get $chains $chain tail]
            $tail disconnect
            $tail connect $previous

            # The chain's own output buffer follows the new last flop, so that
            # its input wire stays short. Port buffers under the edge stay.
            set buffer [$tail getInst]
            if {[string match scan_out_buffer_* [$buffer getName]]} {
                lassign [[lindex $members end] getLocation] x y
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
            }
            if {[regexp {sync.*stage1} [[lindex $members end] getName]]} {
                error "scan order: chain $chain ends on [[lindex $members end] getName]"
            }
        }

        lassign [scan_link_figures $before] crossing_before wire_before
        lassign [scan_link_figures $runs] crossing_after wire_after
        puts "scan order: $partition, [llength $flops] flops in [llength $runs] chains of at most\
            [tcl::mathfunc::max {*}[lmap run $runs {llength $run}]]; links across leaves $crossing_before\
            before, $crossing_after after; link wire $wire_before um before, $wire_after um after"
    }

    # Buffers that repair had put on the old links now drive nothing.
    remove_unloaded_drivers
}
