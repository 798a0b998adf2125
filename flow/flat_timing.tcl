source flow/loop_report.tcl
set results $::env(RESULTS)
set session $::env(CORNER)_$::env(MODE)

# parasitics source
# Each SPEF has a note from its extraction beside it. A file of another RC
# corner, or two levels extracted with different rules, stop the run.
set notes {}
foreach level {TOP TILE} {
    set spef $::env(${level}_SPEF)
    if {[catch {open $spef.source} channel]} {
        error "flat: ${level}_SPEF $spef has no note of its extraction"
    }
    set note {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^(\S+)\s+(.*)$} $line -> key value]} {
            dict set note $key $value
        }
    }
    close $channel
    foreach key {corner model rules} {
        if {![dict exists $note $key]} {
            error "flat: the note of $spef gives no $key"
        }
    }
    if {[dict get $note corner] ne $::env(CORNER)} {
        error "flat: ${level}_SPEF $spef was extracted for the [dict get $note corner] RC corner,\
            and this session is at $::env(CORNER)"
    }
    dict set notes $level $note
}
foreach key {model rules} {
    if {[dict get $notes TOP $key] ne [dict get $notes TILE $key]} {
        error "flat: the top and the tile were extracted with different $key"
    }
}
set parasitics [format "parasitics %s (top) and %s (each %s), RC corner %s, model %s of %s" \
    $::env(TOP_SPEF) $::env(TILE_SPEF) $::env(TILE) $::env(CORNER) [dict get $notes TOP model] \
    [dict get $notes TOP rules]]
puts $parasitics

# one corner per session
foreach library $::env(CORNER_LIB_FILES) {
    read_liberty $library
}

# The tile enters as its routed netlist, not as the macro of the top's own
# flow, so that every path through the tiles is timed cell by cell.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes $::env(DESIGN)]} {
    error "flat: $::env(DESIGN) uses cells that neither the netlists nor the $::env(CORNER) libraries hold"
}

set tiles [lsort -dictionary [lmap tile [get_cells * -filter "ref_name == $::env(TILE)"] {
    get_full_name $tile
}]]
if {[llength $tiles] != $::env(TILE_COUNT)} {
    error "flat: $::env(DESIGN) holds [llength $tiles] instances of $::env(TILE), not $::env(TILE_COUNT)"
}

# A reader warns where a file and the netlist disagree: a net then keeps
# wrong or partial parasitics, or a constraint is dropped. Any warning stops
# the run.
proc read_strictly {args} {
    with_output_to_variable text {
        {*}$args
    }
    puts -nonewline $text
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $text]
    if {[llength $warnings]} {
        error "flat: [llength $warnings] warnings from $args, first: [lindex $warnings 0]"
    }
}

# parasitics
read_strictly read_spef $::env(TOP_SPEF)
foreach tile $tiles {
    read_strictly read_spef -path $tile $::env(TILE_SPEF)
}

# A net that a file lacks keeps no wire at all and times fast, so a driver
# without parasitics fails the run unless its net has nothing to drive.
# These are the spare outputs of adders and buffers left without loads, and
# unused input ports, for which the extractor writes no net at all.
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated 0
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $name -> count]} {
        if {$count} {
            error "flat: $count drivers have parasitics for part of their net only"
        }
        continue
    }
    if {$name eq "" || [regexp {^Found \d+ unannotated drivers\.$} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        error "flat: unexpected line in the annotation report: $line"
    }
    incr unannotated
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        set owner [lsearch -inline -exact $tiles [lindex [split [get_full_name $pin] /] 0]]
        dict lappend missing [expr {$owner eq "" ? $::env(DESIGN) : $owner}] [get_full_name $pin]
    }
}
if {[dict size $missing]} {
    set parts [lmap {owner pins} $missing { string cat "$owner [llength $pins] (first [lindex $pins 0])" }]
    error "flat: drivers with loads but no parasitics: [join $parts {, }]"
}

# constraints
# The clock trees are in both netlists, so the port budgets count from the
# mean arrival at the registers of the top and of every tile.
set ::clock_tree_built 1
read_strictly read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The loop session reports the elimination loop in every tile instance and
# nothing else.
if {[info exists ::env(LOOP_REPORT)]} {
    set prefixes [lmap tile $tiles { string cat $tile / }]
    if {[info exists ::env(LOOP_PREFIXES)] && $::env(LOOP_PREFIXES) ne ""} {
        set prefixes $::env(LOOP_PREFIXES)
    }
    set lines [list [format "%-16s %10s  %s" instance "slack (ps)" "worst path"]]
    set faults {}
    foreach prefix $prefixes {
        set instance [string trimright $prefix /]
        if {[catch {loop_path $prefix} path]} {
            lappend lines [format "%-16s %10s  %s" $instance - $path]
            lappend faults "$instance has no loop path"
            continue
        }
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend lines [format "%-16s %10s  slack reads '%s'" $instance - $slack]
            lappend faults "$instance slack unreadable"
            continue
        }
        set from [string range [get_full_name [get_property $path startpoint]] [string length $prefix] end]
        set to [string range [get_full_name [get_property $path endpoint]] [string length $prefix] end]
        lappend lines [format "%-16s %10.1f  %s to %s" $instance $slack $from $to]
        if {$slack < 0} {
            lappend faults [format "%s %.1f ps" $instance $slack]
        }
    }
    set lines [linsert $lines 0 $parasitics]
    set report [open $::env(LOOP_REPORT) w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    if {[llength $faults]} {
        error "loop: setup not met or not read in [llength $faults] of [llength $prefixes] instances at\
            $::env(CORNER) $::env(MODE): [join $faults {, }]"
    }
} else {
    # worst paths
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${session}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${session}_hold.rpt

    # unconstrained endpoints
    # In func the chain inputs are false paths, as in the top's own
    # constraints, because scan_en is held at 0 and no flop takes its SI
    # input. The SI pin at the head of every chain then has no timed path and
    # is listed as unconstrained; it is timed in shift. Such a pin is allowed
    # only in func, only where a chain input is its one start, and every
    # chain input must head exactly one. Any other unconstrained endpoint
    # fails the run.
    with_output_to_variable text {
        check_setup -unconstrained_endpoints -verbose
    }
    set unconstrained [lmap line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] { string trim $line }]
    set count 0
    regexp {There are (\d+) unconstrained endpoints} $text -> count
    if {$count != [llength $unconstrained]} {
        error "flat: check_setup counts $count unconstrained endpoints and lists [llength $unconstrained]"
    }
    set heads {}
    set unexplained {}
    set lines {}
    foreach name $unconstrained {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "flat: unconstrained endpoint $name names [llength $pin] pins"
        }
        set starts [lmap start [get_fanin -to $pin -flat -startpoints_only] { get_full_name $start }]
        if {$::env(MODE) eq "func" && [get_property $pin lib_pin_name] eq "SI" && [llength $starts] == 1
                && [regexp {^scan_in\[\d+\]$} [lindex $starts 0]]} {
            dict lappend heads [lindex $starts 0] $name
            lappend lines "$name  chain head, from [lindex $starts 0], false path in func"
        } else {
            lappend unexplained $name
            lappend lines "$name  not allowed, from [join [lrange $starts 0 2] {, }]"
        }
    }
    set report [open $results/${session}_unconstrained.rpt w]
    puts $report [join $lines \n]
    close $report
    if {[llength $unexplained]} {
        error "flat: [llength $unexplained] unconstrained endpoints at $::env(CORNER) $::env(MODE) are not allowed,\
            first [lindex $unexplained 0] (all in ${session}_unconstrained.rpt)"
    }
    if {$::env(MODE) eq "func"} {
        set chain_inputs [get_ports scan_in*]
        set missing {}
        foreach port $chain_inputs {
            if {![dict exists $heads [get_full_name $port]]} {
                lappend missing [get_full_name $port]
            }
        }
        if {[llength $missing]} {
            error "flat: [llength $missing] of [llength $chain_inputs] chain inputs head no unconstrained\
                endpoint in func (first [lindex $missing 0]), so they are timed there against the top's\
                constraints or reach no flop"
        }
        dict for {port pins} $heads {
            if {[llength $pins] != 1} {
                error "flat: chain input $port heads [llength $pins] unconstrained endpoints"
            }
        }
    }

    # summary
    set cells [llength [get_cells -hierarchical * -filter "is_hierarchical == false"]]
    set lines {}
    lappend lines "$::env(DESIGN) flat with [llength $tiles] $::env(TILE) instances, $cells cells"
    lappend lines [format "%s %s wns %.1f ps tns %.1f ps hold %.1f ps hold tns %.1f ps" $::env(CORNER) $::env(MODE) \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
    lappend lines [format "failing endpoints setup %d hold %d" [sta::endpoint_violation_count max] \
        [sta::endpoint_violation_count min]]
    if {$::env(MODE) eq "func"} {
        lappend lines "unconstrained endpoints $count, each the head of a chain whose input is false in func"
    } else {
        lappend lines "unconstrained endpoints $count"
    }
    lappend lines "drivers without parasitics $unannotated, none with a load"
    lappend lines $parasitics
    set report [open $results/$session.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]

    # verdict
    # The report above stays either way. Negative setup or hold slack, or any
    # failing endpoint, fails the session.
    set faults {}
    foreach {kind check} {setup max hold min} {
        set slack [sta::worst_slack -$check]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend faults "$kind slack reads '$slack'"
        } elseif {$slack < 0} {
            lappend faults [format "%s slack %.1f ps" $kind $slack]
        }
        set failing [sta::endpoint_violation_count $check]
        if {$failing} {
            lappend faults "$failing $kind endpoints failing"
        }
    }
    if {[llength $faults]} {
        error "flat: timing not met at $::env(CORNER) $::env(MODE): [join $faults {, }] (worst paths in\
            ${session}_setup.rpt and ${session}_hold.rpt)"
    }
}
