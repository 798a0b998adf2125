# Opens a top checkpoint with the slow and the fast corner loaded, the tile
# by its timing views. Each corner is a scene with a mode of its own, so that
# the port budgets, which behind the clock tree (::clock_tree_built set)
# count from the tree, take their reference register at each corner as
# sign-off does.
proc open_checkpoint {checkpoint} {
    foreach library [concat $::env(LIB_SLOW_FILES) $::env(LIB_FAST_FILES)] {
        read_liberty $library
    }
    read_db $::env(RESULTS)/$checkpoint.odb
    add_scenes func
    read_mode func
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    set_routing_layers -signal M2-M7 -clock M2-M7
    set_global_routing_layer_adjustment M2-M7 0.25
}

# The functional scenes take the corners' names, the others the mode's name
# in front.
proc scene_name {mode corner} {
    expr {$mode eq "func" ? $corner : "${mode}_$corner"}
}

proc add_scenes {mode} {
    foreach corner {slow fast} {
        set_mode ${mode}_$corner
    }
    foreach corner {slow fast} {
        define_scene [scene_name $mode $corner] -mode ${mode}_$corner -liberty $::env(LIB_[string toupper $corner]_FILES)
    }
}

# The register nearest the mean clock arrival is measured over every scene
# whose clocks are propagated. Sign-off reads the constraints with one corner
# loaded, so while a mode reads them the clocks of every other mode are held
# ideal, where all registers arrive at once and none lies nearer the mean.
# Read with both corners measured, the register nearest the mean at both at
# once read the crystal pins' hold at FF 3.3 ps better than sign-off on run
# ecf_top_route_39.
proc alone {mode body} {
    set modes [lmap other [get_modes] {get_name $other}]
    foreach other $modes {
        set_mode $other
        set clocks [all_clocks]
        if {[llength $clocks]} {
            unset_propagated_clock $clocks
        }
    }
    set_mode $mode
    uplevel 1 $body
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach other $modes {
            set_mode $other
            set clocks [all_clocks]
            if {[llength $clocks]} {
                set_propagated_clock $clocks
            }
        }
    }
    set_mode $mode
}

# Commands that time one scene take the mode of commands, which is left at
# the slow corner's.
proc read_mode {mode} {
    foreach corner {slow fast} {
        alone ${mode}_$corner {
            read_sdc $::env(SDC_[string toupper $mode])
            source $::env(PNR_HOOK)
        }
    }
    set_mode ${mode}_slow
}

# Case analysis, exceptions and port delays belong to a mode, so edits of the
# functional constraints are made in both.
proc each_mode {body} {
    upvar 1 corner corner
    foreach corner {slow fast} {
        set_mode func_$corner
        uplevel 1 $body
    }
    set_mode func_slow
}

# Setup, then hold at both corners. Every crystal pin needs hold delay
# against its pin register, so the buffer allowance is twice the default.
# The scan inputs' hold checks hold only with scan_en high, so hold repair
# lifts its case analysis to pad the chains too. Shift mode is only
# reported: buffers on the reset pin's bypass, behind it, delayed the
# functional reset by 1 ns.
#
# The kit's delay cells fall under the xp bar. Hold repair may use them,
# because they are smaller than the buffers that it takes otherwise. They are
# barred again at once, because slew repair also took them as buffers, and
# five of them in one tile word cost 250 ps at SS.
#
# Hold repair pads only the ends below the margin. By default it also
# padded ends that met it: on the route stage of run ecf_top_hold_2 a
# crystal pin path read 38.7 ps at FF and 62.8 ps at SS before the repair
# and 49.8 ps and 84.7 ps after it, and the stage added 2,988 hold cells
# where every end already met the margin.
proc repair_setup_and_hold {} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    each_mode {
        unset_case_analysis [get_ports scan_en]
    }
    unset_dont_use {HB*xp67_ASAP7_75t_R}
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -hold_missed_only
    repair_chain_hold
    set_dont_use {HB*xp67_ASAP7_75t_R}
    each_mode {
        set_case_analysis 0 [get_ports scan_en]
    }
}

# The chain inputs are false paths in func and timed in shift, where the
# tile chain pins missed hold by up to 61 ps. Their budgets are the same in
# both modes, so with scan_en lifted the false path is taken off for this
# step alone. Hold repair added nothing on these nets, which run into the
# tiles' pins with slews that it would not worsen, so each input that misses
# gets delay cells in front of its port buffer in the north strip, one at a
# time, until its hold is met. Delay there costs nothing at the shift clock,
# so the core chain inputs are taken 20 ps early, which the sign-off timer
# read worse than this one.
proc repair_chain_hold {} {
    set chain_inputs [get_ports scan_in*]
    set fabric_chain [expr {[llength $chain_inputs] - 1}]
    set core_chain_inputs {}
    foreach port $chain_inputs {
        regexp {\[([0-9]+)\]$} [get_full_name $port] -> chain
        if {$chain != $fabric_chain} {
            lappend core_chain_inputs $port
        }
    }
    set references {}
    foreach corner {slow fast} {
        alone func_$corner {
            unset_path_exceptions -from $chain_inputs
            dict set references $corner [at_mean_arrival clk]
            set_input_delay {*}[dict get $references $corner] -min -20 $core_chain_inputs
        }
    }

    set block [ord::get_db_block]
    set chain_nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\\?\[} [$bterm getName]]} {
            lappend chain_nets [$bterm getNet]
        }
    }
    set added 0
    for {set pass 0} {$pass < 6} {incr pass} {
        set short 0
        foreach net $chain_nets {
            set load [lindex [$net getITerms] 0]
            set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
            if {[get_property $pin slack_min] >= $::env(HOLD_MARGIN)} {
                continue
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [lmap value [[$load getInst] getLocation] {expr {$value / double($dbu)}}]
            $net setDoNotTouch 0
            [$load getInst] setDoNotTouch 0
            insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -location $location \
                -buffer_name chain_delay_$added -net_name chain_delay_${added}_net
            $net setDoNotTouch 1
            [$load getInst] setDoNotTouch 1
            [$load getNet] setDoNotTouch 1
            [[[$load getNet] getFirstOutput] getInst] setDoNotTouch 1
            incr added
            incr short
        }
        if {!$short} {
            break
        }
    }
    puts "chain hold: $added delay cells"

    each_mode {
        set_input_delay {*}[dict get $references $corner] -min 0 $core_chain_inputs
        set_false_path -from $chain_inputs
    }
}

# Clock branches
# The trunk ends in a tap buffer for each leaf group of the top's registers
# and a driver for each tile's clk pin. A group is measured at SS by the
# mean arrival at its registers, a tile by the arrival at its pin plus the
# tile's own insertion delay, midway between the early and late values of its
# view. Arrivals are midway between early and late, as the port budgets take
# them.
proc clock_branches {} {
    set block [ord::get_db_block]
    set branches [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^clock_(tap|tile)_(.+)$} [$inst getName] -> kind name]} {
            continue
        }
        set sinks {}
        set nets [list [[$inst findITerm Y] getNet]]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set load [$iterm getInst]
                    if {[[$load getMaster] isBlock] || [$load findITerm CLK] ne "NULL"} {
                        lappend sinks $load
                    } elseif {[$load findITerm Y] ne "NULL"} {
                        lappend next [[$load findITerm Y] getNet]
                    }
                }
            }
            set nets $next
        }
        dict set branches [expr {$kind eq "tile" ? "tile_$name" : $name}] [list $inst $sinks]
    }
    return $branches
}

proc arrival_at {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2}
}

# The view gives the insertion delay by input slew. The third entry, for
# about the slew that the drivers give, is taken.
proc tile_insertion {corner} {
    set view [lsearch -inline $::env(LIB_[string toupper $corner]_FILES) *$::env(TILE)_${corner}.lib]
    set channel [open $view]
    set text [read $channel]
    close $channel
    set tree {}
    foreach side {min max} {
        set pattern [string cat "timing_type : ${side}_clock_tree_path;" {\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> values]} {
            error "no ${side}_clock_tree_path in $view"
        }
        lappend tree [lindex [split $values ,] 2]
    }
    expr {([lindex $tree 0] + [lindex $tree 1]) / 2}
}

proc branch_arrivals {branches {corner slow}} {
    set insertion [tile_insertion $corner]
    set by_inst [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks clk] $corner] {
        dict set by_inst [string map {\\ ""} [get_full_name [$pin instance]]] $time
    }
    set arrivals [dict create]
    dict for {branch entry} $branches {
        lassign $entry driver sinks
        if {[string match tile_* $branch]} {
            set tile [lindex $sinks 0]
            set pin [get_pins [string map {[ \\[ ] \\]} [string map {\\ ""} [$tile getName]]]/clk]
            dict set arrivals $branch [expr {[arrival_at $pin $corner] + $insertion}]
        } else {
            set times [lmap inst $sinks {dict get $by_inst [string map {\\ ""} [$inst getName]]}]
            dict set arrivals $branch [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        }
    }
    return $arrivals
}

# The delay buffers of a branch, from its tap or driver up the trunk.
proc branch_delays {driver} {
    set delays {}
    set net [[$driver findITerm A] getNet]
    while {1} {
        set source [$net getFirstOutput]
        if {$source eq "NULL" || ![string match clock_delay_* [[$source getInst] getName]]} {
            break
        }
        lappend delays [$source getInst]
        set net [[[$source getInst] findITerm A] getNet]
    }
    return $delays
}

# The latest branch that has taken no delay buffer, and its arrival. Delay
# buffers load the trunk's nets, and every branch arrives later as they are
# added: in run ecf_top_skew_2a the latest branch drifted from 538.7 ps to
# 572.1 ps while the others were raised to 538.7 ps. The target follows the
# branches that have taken none, whose drift is the load's alone, so a
# branch that overshoots by up to half a buffer never moves it.
proc latest_untouched {arrivals touched} {
    set latest ""
    dict for {branch time} $arrivals {
        if {![dict exists $touched $branch] && ($latest eq "" || $time > [lindex $latest 0])} {
            set latest [list $time $branch]
        }
    }
    return $latest
}

# Balances the branches with delay buffers ahead of their taps and drivers.
# With 'latest', the latest branch at SS that has taken no delay buffer sets
# the target, and branches only gain delay. With 'mean', the branches' mean
# sets it, and a late branch is sped up by taking its RVT delay buffers, one
# a pass, to LVT, which keeps their footprint and wires. A late branch that
# has no RVT delay buffer left loses its first delay buffer instead; the
# wires of the net that this joins are routed again. A branch is changed
# only when that brings it nearer the target. The command in 'update' brings
# the parasitics up to date after buffers are added.
#
# Branches are balanced at SS, and each added buffer is chosen so that the
# branch also nears the target at FF. A branch whose delay lies in trunk
# wire keeps most of it at FF, while buffers lose about half of theirs: at
# run ecf_top_route_32 the south band, whose delay was all in RVT delay
# buffers, led the west band by 57 ps at FF. A branch that would end early at
# FF takes SLVT delay buffers, which keep 0.60 of their SS delay at FF,
# against 0.52 for RVT (BUFx4 at 10 ps slew and 11.5 fF in the kit's
# Liberty); one that would end late takes RVT.
proc balance_clock_branches {aim update} {
    set slow BUFx4_ASAP7_75t_R
    set fast BUFx4_ASAP7_75t_L
    set kept BUFx4_ASAP7_75t_SL
    set delays [dict create $slow 33.0 $kept 22.0]
    set step 8.0
    set branches [clock_branches]
    set arrivals [branch_arrivals $branches slow]
    set fast_arrivals [branch_arrivals $branches fast]
    set touched [dict create]
    if {$aim eq "latest"} {
        lassign [latest_untouched $arrivals $touched] target reference
        set fast_target [dict get $fast_arrivals $reference]
    } else {
        set times [dict values $arrivals]
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set times [dict values $fast_arrivals]
        set fast_target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    set added [dict create $slow 0 $kept 0]
    set swapped 0
    set removed 0
    for {set pass 0} {$pass < 40} {incr pass} {
        set changed 0
        set inserted 0
        dict for {branch time} $arrivals {
            set driver [lindex [dict get $branches $branch] 0]
            set gap [expr {$target - $time}]
            set fast_gap [expr {$fast_target - [dict get $fast_arrivals $branch]}]
            set cell [expr {$gap > 0 && $fast_gap / $gap >= 0.56 ? $kept : $slow}]
            if {$gap >= [dict get $delays $cell] / 2} {
                set location [lmap value [$driver getLocation] {expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}}]
                insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] -location $location \
                    -buffer_name clock_delay_$::clock_delays -net_name clock_delay_${::clock_delays}_net
                incr ::clock_delays
                dict set touched $branch 1
                dict incr added $cell
                incr changed
                incr inserted
            } elseif {$aim eq "mean" && $time - $target >= $step / 2} {
                set chain [branch_delays $driver]
                set swap [lsearch -inline -all [lmap buffer $chain {
                    expr {[[$buffer getMaster] getName] eq $slow ? $buffer : ""}}] ?*]
                if {[llength $swap]} {
                    replace_cell [get_cells [[lindex $swap 0] getName]] $fast
                    incr swapped
                    incr changed
                } elseif {[llength $chain] && $time - $target >= [dict get $delays $kept] / 2} {
                    remove_buffers [list [[lindex $chain 0] getName]]
                    incr removed
                    incr changed
                }
            }
        }
        if {!$changed} {
            break
        }
        if {$inserted} {
            eval $update
        }
        set arrivals [branch_arrivals $branches slow]
        set fast_arrivals [branch_arrivals $branches fast]
        if {$aim eq "latest"} {
            lassign [latest_untouched $arrivals $touched] target reference
            set fast_target [dict get $fast_arrivals $reference]
        }
    }
    puts [format "clock branches: target %.1f ps at SS, %.1f ps at FF, %d RVT and %d SLVT delay buffers added, %d sped up, %d removed" \
        $target $fast_target [dict get $added $slow] [dict get $added $kept] $swapped $removed]
}
set ::clock_delays 0

proc report_clock_branches {file} {
    set branches [clock_branches]
    set fast [branch_arrivals $branches fast]
    set report [open $file w]
    puts $report [format "%-14s %9s %9s" branch SS FF]
    dict for {branch time} [branch_arrivals $branches slow] {
        puts $report [format "%-14s %6.1f ps %6.1f ps" $branch $time [dict get $fast $branch]]
    }
    close $report
}

# Routed wires are extracted from the stage's DEF by the open extractor,
# which counts every via at the kit's resistance, as sign-off does. The
# router's own extraction leaves the cuts out, and read a 190 um stream climb
# with over a thousand vias at a slew under the limit where sign-off read
# 0.69 ns.
proc extract_wires {stage} {
    set results $::env(RESULTS)
    exec env DEF_FILE=$results/$stage.def SPEF=$results/$stage.spef RC_CORNER=slow RC_MODEL=0 \
        RC_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules LEF_FILES=$::env(LEF_FILES) \
        openroad -threads $::env(THREADS) -no_splash -no_init -exit flow/extract_corner.tcl \
        > $results/${stage}_extract.log 2>@1
    read_spef $results/$stage.spef
}

# Stage figures in STAGE.rpt: slack at every corner in both modes, cells,
# utilization of the strips and, behind the tree, clock arrival and skew.
proc top_report {stage parasitics} {
    set results $::env(RESULTS)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_hold.rpt

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set strip_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set strip_area [expr {$strip_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
    }

    set lines {}
    lappend lines [format "cells %d without taps and fillers, %.1f um2 in %.1f um2 of strips, %.1f%%" \
        $cells $cell_area $strip_area [expr {100.0 * $cell_area / $strip_area}]]
    foreach corner {slow fast} {
        lappend lines [mode_slack func $corner]
    }

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        lappend lines "clock buffers [llength [get_cells clkbuf_*]]"
        set latency [open $results/${stage}_clock.rpt w]
        foreach corner {slow fast} {
            foreach clock {clk hclk} {
                lappend lines [format "%s %s mean clock arrival %.1f ps" $corner $clock \
                    [mean_clock_arrival $clock $corner]]
            }
            with_output_to_variable text {
                report_clock_latency -corner $corner -digits 1
            }
            puts $latency "$corner\n$text"
            with_output_to_variable text {
                report_clock_skew -corner $corner -digits 1
            }
            puts $latency "$text"
        }
        close $latency
    }

    # Shift mode gets scenes of its own, which the repairs would also take
    # on, so it comes last and the stage's checkpoint must be written before.
    # The new scenes take their wires from the command in 'parasitics' before
    # the constraints choose their reference registers on them.
    add_scenes shift
    eval $parasitics
    read_mode shift
    foreach corner {slow fast} {
        lappend lines [mode_slack shift $corner]
    }
    report_checks -path_delay min -scenes {shift_slow shift_fast} -group_path_count 20 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 1 > $results/${stage}_shift_hold.rpt

    set report [open $results/$stage.rpt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}

proc mode_slack {mode corner} {
    set scene [scene_name $mode $corner]
    format "%s %s wns %.1f ps tns %.1f ps hold %.1f ps" $mode $corner \
        [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
        [sta::worst_slack -min -corner $scene]
}
