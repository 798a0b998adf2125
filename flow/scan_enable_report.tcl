set level $::env(LEVEL)
set corner $::env(CORNER)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]

# design
# The flat session takes the set-up of flat timing as it is, parasitics
# checks included, and writes its reports beside this one.
if {$level eq "flat"} {
    source flow/flat_timing.tcl
    set level flat
} else {
    foreach library $::env(CORNER_LIB_FILES) {
        read_liberty $library
    }
    read_db $::env(DB)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    source $::env(PNR_HOOK)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(SPEF)
}
set extra [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]
foreach constraints [concat $::env(TESTER_SDC) $extra] {
    read_sdc $constraints
}

proc sta_name {name} {
    string map {[ \\[ ] \\]} $name
}

# tree walk
# Every input pin on the port's net and on the nets of the buffers and
# inverters behind it is a sink, or a tree cell to go through. Sinks are
# {pin depth group}, and the tree's cells and nets are kept by group.
set sinks {}
set tree_cells [dict create]
set tree_nets {}
set port_net [get_nets -of_objects [get_ports scan_en]]
set frontier [list [list $port_net 0 {}]]
if {$level ne "flat"} {
    source flow/strips.tcl
    set boxes [expr {$level eq "top" ? [strip_boxes] : {}}]
}

# The flops of the fabric chain, on hclk, are kept apart from the core's.
set fabric [dict create]
if {[llength [get_clocks -quiet hclk]]} {
    foreach cell [all_registers -clock hclk -cells] {
        dict set fabric [get_full_name $cell] 1
    }
}

# At the top a sink belongs to the band of the leaf that drives it, and
# without such a leaf to the strip nearest to it.
proc group_of {pin cell path} {
    global level boxes tiles fabric
    set ref [get_property $cell ref_name]
    set kind [expr {[string match ICG* $ref] ? "clock gates" : [string match SDF* $ref] ? "flops" : "other"}]
    if {[dict exists $fabric [get_full_name $cell]]} {
        set kind "fabric flops"
    }
    if {$level eq "tile"} {
        return "$kind [regsub {x.*} $ref {}]/[get_property $pin lib_pin_name]"
    }
    if {$level eq "flat"} {
        set owner [lindex [split [get_full_name $pin] /] 0]
        if {[lsearch -exact $tiles $owner] >= 0} {
            return "tile [regsub -all {[^0-9]} $owner {}] $kind"
        }
    }
    if {$ref eq $::env(TILE)} {
        return "tile [regsub -all {[^0-9]} [get_full_name $cell] {}] pin"
    }
    if {[llength $path] && [regexp {^scan_enable_([a-z]+)_leaf_} [get_full_name [lindex $path end]] -> band]} {
        return "$band $kind"
    }
    if {$level eq "flat"} {
        return "top $kind"
    }
    set box [[[[ord::get_db_block] findInst [get_full_name $cell]] findITerm [get_property $pin lib_pin_name]] getBBox]
    return "[lindex [nearest_strip $boxes [$box xCenter] [$box yCenter]] 0] $kind"
}
set fanouts [dict create]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry net depth path
        lappend tree_nets $net
        set driver [expr {[llength $path] ? [get_full_name [lindex $path end]] : "scan_en"}]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_hierarchical]} {
                lappend next [list [get_nets [sta_name [get_full_name $pin]]] $depth $path]
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
                set output [get_pins -of_objects $cell -filter "direction == output"]
                lappend next [list [get_nets -of_objects $output] [expr {$depth + 1}] [concat $path [list $cell]]]
                dict lappend fanouts $driver buffer
                continue
            }
            dict lappend fanouts $driver sink
            set group [group_of $pin $cell $path]
            lappend sinks [list $pin $depth $group]
            foreach cell $path {
                dict set tree_cells $group [get_full_name $cell] 1
            }
        }
    }
    set frontier $next
}

# timing by group
# Setup is read at SS and hold at FF, against the tester's timing of
# scan_en and the propagated clock at each pin. The tile's timing view has
# no check at its scan_en pin, so the tile pins of the top show their
# arrival only and are judged by the flat session.
set faults {}
set groups [dict create]
foreach sink $sinks {
    lassign $sink pin depth group
    if {[string match "tile * pin" $group]} {
        set arrival [expr {$check eq "setup" ? max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) \
            : min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        dict set groups $group [dict create sinks 1 depth $depth slack "" arrival $arrival pin $pin]
        continue
    }
    if {$check eq "setup"} {
        set slack [get_property $pin slack_max]
        set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    } else {
        set slack [get_property $pin slack_min]
        set arrival [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    }
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend faults "[get_full_name $pin] is not timed ($slack)"
        continue
    }
    if {![dict exists $groups $group]} {
        dict set groups $group [dict create sinks 0 depth 0 slack $slack arrival $arrival pin $pin]
    }
    set entry [dict get $groups $group]
    dict incr entry sinks
    dict set entry depth [expr {max([dict get $entry depth], $depth)}]
    if {$slack < [dict get $entry slack]} {
        dict set entry slack $slack
        dict set entry pin $pin
    }
    dict set entry arrival [expr {$check eq "setup" ? max([dict get $entry arrival], $arrival) \
        : min([dict get $entry arrival], $arrival)}]
    dict set groups $group $entry
}

# groups that must be there
set expected {}
if {$level eq "tile"} {
    set expected {"flops SDFH/SE" "clock gates ICG/SE"}
} elseif {$level eq "top"} {
    set expected {"south flops" "spine flops" "west flops" "north flops"}
    foreach tile [get_cells -filter "ref_name == $::env(TILE)"] {
        lappend expected "tile [regsub -all {[^0-9]} [get_full_name $tile] {}] pin"
    }
} else {
    foreach tile $tiles {
        set index [regsub -all {[^0-9]} $tile {}]
        lappend expected "tile $index flops" "tile $index clock gates"
    }
}
foreach group $expected {
    if {![dict exists $groups $group]} {
        lappend faults "no scan_en sink in group '$group'"
    }
}

# leaves and junctions
# A leaf drives sinks alone. A cell that drives other tree cells may have 8
# loads at most.
set leaves 0
set full 0
set widest 0
dict for {driver loads} $fanouts {
    if {[lsearch $loads buffer] < 0} {
        incr leaves
        if {[llength $loads] == 32} {
            incr full
        }
    } else {
        set widest [expr {max($widest, [llength $loads])}]
        if {[llength $loads] > 8} {
            lappend faults "$driver drives [llength $loads], tree cells among them, over 8"
        }
    }
}

set fabric_sinks [llength [lsearch -all -index 2 $sinks "* fabric flops"]]
if {$level ne "tile" && $fabric_sinks == 0} {
    lappend faults "no scan_en sink on a flop of hclk"
}

# depth of the worst path
# Counted on the reported path, because the flat session has no layout to
# walk the tiles' trees in.
proc path_depth {pin} {
    global check
    with_output_to_variable text {
        report_checks -to $pin -path_delay [expr {$check eq "setup" ? "max" : "min"}] -format full -digits 1
    }
    regexp -all -line {^\s+[-0-9.]+\s+[-0-9.]+ [\^v] \S+/Y \((BUF|INV|HB)} $text
}

# slew and capacitance on the tree
# The timer's own limit check, with the library's limits, is read for every
# pin of the tree's nets.
set tree_pins [dict create]
foreach net $tree_nets {
    foreach pin [get_pins -of_objects $net] {
        dict set tree_pins [get_full_name $pin] 1
    }
}
dict set tree_pins scan_en 1
set worst_slew 0
foreach pin [dict keys $tree_pins] {
    if {$pin ne "scan_en"} {
        set worst_slew [expr {max($worst_slew, [get_property [get_pins [sta_name $pin]] slew_max])}]
    }
}
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -verbose
}
set limit_faults 0
set kind ""
foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)\s*$} $line -> kind]} {
        continue
    }
    if {[regexp {^Pin (\S+) [\^v]?\s*$} $line -> pin]} {
        if {$kind eq ""} {
            error "scan enable report: unexpected line in the limit report: $line"
        }
        if {[dict exists $tree_pins $pin]} {
            lappend faults "$pin over its $kind limit"
            incr limit_faults
        }
        continue
    }
    if {$line ne "" && ![regexp {^(max (slew|capacitance)|slew|capacitance|Slack)\s|^-+$} $line]} {
        error "scan enable report: unexpected line in the limit report: $line"
    }
}

# report
set lines {}
lappend lines "scan_en tree of $::env(DESIGN), $level, $corner corner, $check against the tester's timing of scan_en"
lappend lines "constraints [join [concat $::env(SDC_FILE) $::env(TESTER_SDC) $extra] {, }]"
lappend lines [format "%-22s %6s %6s %8s %9s %12s %10s  %s" group sinks depth "path" buffers \
    [expr {$check eq "setup" ? "latest (ps)" : "earliest (ps)"}] "slack (ps)" "worst pin"]
set all_cells [dict create]
foreach group [lsort -dictionary [dict keys $groups]] {
    set entry [dict get $groups $group]
    set cells [expr {[dict exists $tree_cells $group] ? [dict size [dict get $tree_cells $group]] : 0}]
    if {$cells} {
        set all_cells [dict merge $all_cells [dict get $tree_cells $group]]
    }
    set slack [dict get $entry slack]
    set verdict [expr {$slack eq "" ? "flat" : $slack < 0 ? "FAIL" : "pass"}]
    lappend lines [format "%-22s %6d %6d %8s %9d %12.1f %10s  %s %s" $group [dict get $entry sinks] \
        [dict get $entry depth] [expr {$slack eq "" ? "-" : [path_depth [dict get $entry pin]]}] $cells [dict get $entry arrival] \
        [expr {$slack eq "" ? "-" : [format %.1f $slack]}] [get_full_name [dict get $entry pin]] $verdict]
    if {$verdict eq "FAIL"} {
        lappend faults [format "%s %s slack %.1f ps" $group $check [dict get $entry slack]]
    }
}
lappend lines "leaves: $leaves, $full of them with 32 sinks, at most $widest loads on a cell that drives the tree"
lappend lines "tree: [dict size $all_cells] buffers and inverters, [llength $tree_nets] nets,\
    [llength $sinks] sinks ($fabric_sinks on hclk flops), worst slew [format %.1f $worst_slew] ps,\
    $limit_faults pins over a slew or capacitance limit"
if {$level eq "top"} {
    foreach name {root upper spine south west} {
        set inst [[ord::get_db_block] findInst scan_enable_$name]
        if {$inst eq "NULL"} {
            lappend faults "no junction scan_enable_$name"
            continue
        }
        set loads [llength [lsearch -all -inline -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? "load" : "driver"}}] driver]]
        lappend lines "junction scan_enable_$name drives $loads"
        if {$loads > 8} {
            lappend faults "junction scan_enable_$name drives $loads, over 8"
        }
    }
}
foreach fault $faults {
    lappend lines "FAIL $fault"
}
lappend lines [expr {[llength $faults] ? "SCAN ENABLE FAIL" : "SCAN ENABLE PASS"}]
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $faults]} {
    error "scan enable report: [llength $faults] faults, first: [lindex $faults 0]"
}
