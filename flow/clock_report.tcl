set results $::env(RESULTS)
set corner $::env(CORNER)
set mode $::env(MODE)
set design $::env(DESIGN)

# checkpoint
# The latest stage behind the clock tree, unless one is named.
set stage ""
if {[info exists ::env(CLOCK_STAGE)] && $::env(CLOCK_STAGE) ne ""} {
    set stage $::env(CLOCK_STAGE)
} else {
    foreach candidate {6_final 6_route 5_cts} {
        if {[file exists $results/$candidate.odb]} {
            set stage $candidate
            break
        }
    }
}
if {$stage eq "" || ![file exists $results/$stage.odb]} {
    error "clock report: no checkpoint from 5_cts on in $results"
}
if {$stage ni {5_cts 6_route 6_final}} {
    error "clock report: $stage is not a stage behind the clock tree"
}

# one corner per session
set libraries $::env(LIB_[string toupper $corner]_FILES)
foreach library $libraries {
    read_liberty $library
}
read_db $results/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(SDC_[string toupper $mode])
set_propagated_clock [all_clocks]
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# The clock tree stage has no routes, so its wires are estimated. A routed
# stage without its SPEF is extracted here with the flow's rules.
if {$stage eq "5_cts"} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} elseif {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
    set parasitics "$stage.spef"
} else {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics "extracted in this session"
}

# The clock arrival at a pin is taken midway between its early and late
# arrival of the rising clock edge, as the port budgets take it, so the
# derates of the mode cancel.
proc rising_arrival {clock pin} {
    with_output_to_variable text {
        report_arrival -digits 3 $pin
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock report: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
    list $count $low $mean $high [expr {$high - $low}]
}

proc statistics_line {name values} {
    lassign [statistics $values] count low mean high skew
    format "%-10s %9d %9.1f %9.1f %9.1f %9.1f" $name $count $low $mean $high $skew
}

# bands
# The top's band of a register is the strip that holds it.
source flow/strips.tcl
set block [ord::get_db_block]
set band_boxes [strip_boxes]

# A level without strips (the tile) is grouped by module.
proc group_of {inst_name} {
    global band_boxes block
    if {![dict size $band_boxes]} {
        if {[regexp {^(u_[A-Za-z0-9_]+)\.} [string map {\\ ""} $inst_name] -> module]} {
            return $module
        }
        return "top level"
    }
    set inst [$block findInst $inst_name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [nearest_strip $band_boxes $x $y] nearest best
    if {$best > 0} {
        error "clock report: $inst_name lies outside every strip"
    }
    return $nearest
}

# tile view
# The view gives the tree inside the tile as min_clock_tree_path and
# max_clock_tree_path arcs on its clock pin, tables over the input slew.
proc tree_tables {file pin} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {![regexp -indices "pin\\(\"?$pin\"?\\)\\s*\\x7b" $text found]} {
        error "clock report: $file has no pin $pin"
    }
    set start [lindex $found 1]
    set end [string first "pin(" $text $start]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end}]]
    set tables {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]*)\"\\)" \
                $pin_text -> template values]} {
            error "clock report: $file gives $pin no ${kind}_clock_tree_path"
        }
        if {![regexp "lu_table_template\\($template\\)\\s*\\x7b\\s*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"\\)" \
                $text -> index]} {
            error "clock report: $file has no slew template $template"
        }
        set slews [split [string map {" " ""} $index] ,]
        set delays [split [string map {" " ""} $values] ,]
        if {[llength $slews] != [llength $delays] || [llength $slews] < 2} {
            error "clock report: ${kind}_clock_tree_path of $pin in $file does not match its template"
        }
        dict set tables $kind [list $slews $delays]
    }
    return $tables
}

proc table_value {table slew} {
    lassign $table slews delays
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew < [lindex $slews [expr {$i + 1}]]} {
            break
        }
    }
    set s0 [lindex $slews $i]
    set s1 [lindex $slews [expr {$i + 1}]]
    set d0 [lindex $delays $i]
    set d1 [lindex $delays [expr {$i + 1}]]
    expr {$d0 + ($d1 - $d0) * ($slew - $s0) / double($s1 - $s0)}
}

set lines {}
lappend lines "clock report of $design, $stage in $results, $corner corner, $mode mode"
lappend lines "parasitics $parasitics, propagated clocks"
lappend lines "arrival in ps, midway between the early and late arrival of the rising edge"

# registers of the level itself
# Macros and clock gates are sinks of the tree but no registers, so they are
# left out here, and the tiles are reported through their view below.
set tiles {}
set own_arrivals {}
if {[info exists ::env(TILE)] && $::env(TILE) ne $design} {
    set tiles [lsort -dictionary [lmap tile [get_cells * -filter "ref_name == $::env(TILE)"] {
        get_full_name $tile
    }]]
}
set tile_arrivals {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set groups {}
    set gates 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            incr gates
            continue
        }
        dict lappend groups [group_of [get_full_name $cell]] [rising_arrival $clock $pin]
    }
    if {![dict size $groups]} {
        continue
    }
    lappend lines ""
    set title "clock $clock, registers of $design"
    if {$gates} {
        append title ", $gates clock gates left out"
    }
    lappend lines $title
    lappend lines [format "%-10s %9s %9s %9s %9s %9s" group registers min mean max skew]
    set all {}
    foreach group [lsort [dict keys $groups]] {
        lappend lines [statistics_line $group [dict get $groups $group]]
        lappend all {*}[dict get $groups $group]
    }
    lappend lines [statistics_line overall $all]
    dict set own_arrivals $clock $all
}

# tile clock pins
if {[llength $tiles]} {
    set view [lsearch -inline -glob $libraries "*/$::env(TILE)_$corner.lib"]
    if {$view eq ""} {
        error "clock report: no $corner view of $::env(TILE) among the libraries"
    }
    set tables [tree_tables $view clk]
    set clock clk
    lappend lines ""
    lappend lines "clock clk, tile registers: arrival at the tile pin plus the tree in [file tail $view]"
    lappend lines [format "%-16s %9s %9s %9s %9s %9s %9s" instance pin slew "tree min" "tree max" \
        "regs min" "regs max"]
    set early {}
    set late {}
    foreach tile $tiles {
        set pin [get_pins $tile/clk]
        set arrival [rising_arrival $clock $pin]
        set slew [get_property $pin slew_max_rise]
        set tree_min [table_value [dict get $tables min] $slew]
        set tree_max [table_value [dict get $tables max] $slew]
        lappend early [expr {$arrival + $tree_min}]
        lappend late [expr {$arrival + $tree_max}]
        lappend lines [format "%-16s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $tile $arrival $slew \
            $tree_min $tree_max [lindex $early end] [lindex $late end]]
    }
    set tile_low [tcl::mathfunc::min {*}$early]
    set tile_high [tcl::mathfunc::max {*}$late]
    lappend lines [format "%-16s %9s %9s %9s %9s %9.1f %9.1f  skew %.1f" "all tiles" "" "" "" "" \
        $tile_low $tile_high [expr {$tile_high - $tile_low}]]

    if {[dict exists $own_arrivals clk]} {
        lassign [statistics [dict get $own_arrivals clk]] count low mean high
        set low [expr {min($low, $tile_low)}]
        set high [expr {max($high, $tile_high)}]
        lappend lines ""
        lappend lines [format "clock clk, registers of %s and of every tile: min %.1f max %.1f skew %.1f" \
            $design $low $high [expr {$high - $low}]]
    }
}

# The timer's own extremes, derates included, for comparison.
with_output_to_variable text {
    report_clock_latency -include_internal_latency -digits 1
}
lappend lines "" "report_clock_latency -include_internal_latency" $text

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
