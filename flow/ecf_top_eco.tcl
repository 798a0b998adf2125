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

# slews on extracted wires
# scan_en is a constant in both modes, so the timer gives its tree no edges,
# and setup repair left it with an INVx1 driving 16 scan enables, which
# sign-off read at 462 ps. Slews are repaired with the constant lifted, and
# again after each hold repair, whose delay cells drove long word wires at
# 0.67 ns. Nets into the tiles are held: a buffer on such a net can only
# stand in a strip away from its wire, and one north-west stream so buffered
# ran round the west and north strips and lost 290 ps.
proc repair_slews {} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                $net setDoNotTouch 1
                lappend held $net
                break
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 10
    set_case_analysis 0 [get_ports scan_en]
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# rounds
# Each round's repair reads new wires as estimates, and routing them moved
# the ends that it had met by up to 40 ps. After the first round the routed
# design is extracted again, and a round repairs what misses, timing or
# slews, up to three more times.
repair_slews
for {set round 0} {$round <= 3} {incr round} {
    if {$round > 0} {
        write_def $results/6_final_round.def
        extract_wires 6_final_round
        set setup [sta::worst_slack -max]
        set hold [sta::worst_slack -min]
        set slews [sta::max_slew_violation_count]
        set loads [sta::max_capacitance_violation_count]
        puts [format "round %d: wns %.1f ps, hold %.1f ps, %d slew and %d load misses" $round $setup $hold \
            $slews $loads]
        if {$setup >= 0 && $hold >= 0 && !$slews && !$loads} {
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
report_wire_length -summary > $results/6_final_wires.rpt
top_report 6_final
