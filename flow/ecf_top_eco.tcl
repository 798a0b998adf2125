source flow/ecf_top_stage.tcl
set ::clock_tree_built 1
open_checkpoint 6_route
set results $::env(RESULTS)

# timing on extracted wires
extract_wires 6_route
puts [format "routed: wns %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair
# New cells are placed around the routed ones, and only the nets that they
# touch are routed again.
global_route -start_incremental

# clock branches on extracted wires
# The tree was balanced on global routes. Routed, the trunk's long wires
# came out faster than estimated, and the far tiles' branches early.
report_clock_branches $results/6_route_branches.rpt
balance_clock_branches mean {}

# port budgets on extracted wires
# The reference registers were taken when the checkpoint was opened, before
# any wire was read, and the balance moved the branches since.
read_mode func

# hold cells beyond the need
# Hold repair works in steps of whole delay cells, and on estimates before
# the last balance of the tree. It left every crystal pin path at least
# 29.8 ps of hold slack at FF and 49.9 ps at SS (run ecf_top_hold_6). On
# extracted wires each delay cell is taken out where the ends behind it keep
# the margin at both corners without its delay, and 2 ps more for the wire
# that the joined net gains. Each one that stays then takes the smallest
# delay cell that keeps them so.
proc early_arrivals {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {r (-?[0-9.]+):\S+ f (-?[0-9.]+):} $text -> rise fall]} {
        return ""
    }
    list $rise $fall
}

proc keeps_margin {pin} {
    foreach corner {slow fast} {
        set path [lindex [find_timing_paths -path_delay min -corner $corner -through $pin] 0]
        if {$path eq "" || [get_property $path slack] < $::env(HOLD_MARGIN) + 2} {
            return 0
        }
    }
    return 1
}

proc trim_hold_cells {} {
    set block [ord::get_db_block]
    set removed 0
    set kept {}
    set smaller 0
    set sizes {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
    unset_dont_use {HB*xp67_ASAP7_75t_R}
    foreach inst [$block getInsts] {
        if {![string match HB* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set name [$inst getName]
        set input [get_pins $name/A]
        set output [get_pins $name/Y]
        set removable 1
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -path_delay min -corner $corner -through $output] 0]
            set before [early_arrivals $input $corner]
            set after [early_arrivals $output $corner]
            if {$path eq "" || $before eq "" || $after eq ""} {
                set removable 0
                break
            }
            set delay [expr {max([lindex $after 0] - [lindex $before 0], [lindex $after 1] - [lindex $before 1])}]
            if {[get_property $path slack] - $delay < $::env(HOLD_MARGIN) + 2} {
                set removable 0
                break
            }
        }
        if {$removable} {
            remove_buffers [list $name]
            incr removed
        } else {
            lappend kept $inst
        }
    }
    foreach inst $kept {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        foreach size [lrange $sizes 0 [expr {[lsearch -exact $sizes $master] - 1}]] {
            replace_cell [get_cells $name] $size
            if {[keeps_margin [get_pins $name/Y]]} {
                incr smaller
                break
            }
            replace_cell [get_cells $name] $master
        }
    }
    set_dont_use {HB*xp67_ASAP7_75t_R}
    puts "hold cells: $removed taken out, [llength $kept] kept, $smaller of them smaller"
}
trim_hold_cells

# slews on extracted wires
# scan_en is a constant in both modes, so the timer gives its tree no edges,
# and setup repair left it with an INVx1 driving 16 scan enables, which
# sign-off read at 462 ps. Slews are repaired with the constant lifted, and
# again after each hold repair, whose delay cells drove long word wires at
# 0.67 ns. Nets into the tiles are held: a buffer on such a net can only
# stand in a strip away from its wire, and one north-west stream so buffered
# ran round the west and north strips and lost 290 ps. So are the nets into
# the stream buffers of the upper strip. Their runs of 180 um along the
# channel between the tiles took chains of up to 32 buffers, each round more,
# and the streams of slots 10 and 11 missed setup by up to 1.15 ns.
#
# Every other net that meets its limits is held too, so that this stage
# buffers only the nets over their slew or load limit. Repair with its slew
# margin also took nets that met them, and its buffers went wherever a strip
# had room: one word of slot 5 took 33 buffers on its way down over a row of
# tiles (run ecf_top_strips_3). Holding only the nets that cross a row of
# tiles missed such a run once an earlier stage had split it: in run
# ecf_top_hold_5 the first round left a word of slot 5 199 ps short of setup,
# and each later round added buffers on it.

proc nets_over_limits {} {
    set block [ord::get_db_block]
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            continue
        }
        set net NULL
        if {[regexp {^(.+)/([^/]+)$} $pin -> name term]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [$inst findITerm $term] ne "NULL"} {
                set net [[$inst findITerm $term] getNet]
            }
        } elseif {[$block findBTerm $pin] ne "NULL"} {
            set net [[$block findBTerm $pin] getNet]
        }
        if {$net eq "NULL"} {
            error "slew repair: no net at $pin"
        }
        dict set nets [$net getName] 1
    }
    return $nets
}

proc repair_slews {} {
    each_mode {
        unset_case_analysis [get_ports scan_en]
    }
    set over [nets_over_limits]
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set hold [expr {![dict exists $over [$net getName]]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ([[$inst getMaster] isBlock] || [string match upper_relay_* [$inst getName]])} {
                set hold 1
                break
            }
        }
        if {$hold} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    # A chain port's delay cells are kept from repair, but where legalizing
    # set one in the upper strip, 100 um from its port buffer in the full
    # north strip, its wire broke the slew limit at sign-off (run
    # ecf_top_route_36), so a kept net over its limit is opened to repair.
    set opened {}
    foreach name [dict keys $over] {
        set net [[ord::get_db_block] findNet $name]
        if {[$net isDoNotTouch] && [lsearch -exact $held $net] < 0} {
            $net setDoNotTouch 0
            lappend opened $net
        }
    }
    puts "slew repair: [dict size $over] nets over their limits, [llength $held] held, [llength $opened] kept nets opened"
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 10
    each_mode {
        set_case_analysis 0 [get_ports scan_en]
    }
    foreach net [concat $held $opened] {
        $net setDoNotTouch 1
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# rounds
# Each round's repair reads new wires as estimates, and routing them moved
# the ends that it had met by up to 40 ps. After the first round the routed
# design is extracted again, and a round repairs what misses, setup, hold
# below its margin or slews, up to three more times.
repair_slews
for {set round 0} {$round <= 3} {incr round} {
    if {$round > 0} {
        write_def $results/6_final_round.def
        extract_wires 6_final_round
        read_mode func
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        set slews [sta::max_slew_violation_count]
        set loads [sta::max_capacitance_violation_count]
        puts [format "round %d: wns %.1f ps, hold %.1f ps, %d slew and %d load misses" $round $setup $hold \
            $slews $loads]
        if {$setup >= 0 && $hold >= $::env(HOLD_MARGIN) && !$slews && !$loads} {
            break
        }
        global_route -start_incremental
    }
    repair_setup_and_hold
    repair_slews
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# fillers
# Each gap takes a filler of its neighbours' threshold voltage, so that the
# implant layers stay continuous along the row.
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

# reports on extracted wires
extract_wires 6_final
read_mode func
report_wire_length -summary > $results/6_final_wires.rpt
top_report 6_final {read_spef $::env(RESULTS)/6_final.spef}
