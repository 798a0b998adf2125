source flow/ecf_top_stage.tcl
set ::clock_tree_built 1
open_checkpoint 0_start
set results $::env(RESULTS)
set block [ord::get_db_block]

# spare cells by group and kind
# Groups are listed from the one nearest the logic that they serve. A gate
# may stand in for a simpler one with inputs joined or left on the group's
# tie net (tie low), so an AOI21 with B low is a NAND2, for example.
set spare_free [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> group kind] && $kind ne "tie"} {
        dict lappend spare_free $group,$kind $inst
    }
}

set forms {
    INV   {{inv {A 0}} {nand2 {A 0 B 0}} {nor2 {A 0 B 0}} {aoi21 {A1 0 A2 0}} {aoi22 {A1 0 A2 0}} {oai21 {A1 0 B 0}}}
    NAND2 {{nand2 {A 0 B 1}} {aoi21 {A1 0 A2 1}} {aoi22 {A1 0 A2 1}} {oai21 {A1 0 B 1}}}
    NOR2  {{nor2 {A 0 B 1}} {aoi21 {A1 0 A2 0 B 1}} {aoi22 {A1 0 A2 0 B1 1 B2 1}}}
    AND2  {{ao22 {A1 0 A2 1}}}
    OR2   {{ao22 {A1 0 A2 0 B1 1 B2 1}}}
    AO22  {{ao22 {A1 0 A2 1 B1 2 B2 3}}}
    AOI21 {{aoi21 {A1 0 A2 1 B 2}} {aoi22 {A1 0 A2 1 B1 2 B2 2}}}
    AOI22 {{aoi22 {A1 0 A2 1 B1 2 B2 3}}}
    OAI21 {{oai21 {A1 0 A2 1 B 2}}}
    BUF   {{buf {A 0}}}
}

set touched [dict create]
set flops [dict create]
set eco_cells {}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc net_of {name} {
    if {[string match eco_* $name] && [$::block findNet $name] eq "NULL"} {
        odb::dbNet_create $::block $name
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Spare gates and their tie nets are kept from repair, which also bars
# edits: the flags are lifted for the change and put back on the tie nets.
proc connect_pin {inst pin name} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set net [net_of $name]
    $iterm connect $net
    touch $net
}

# Takes a spare from the first group that still has one of the function's
# forms, wires its inputs and gives its output a new net, whose name is
# returned.
proc gate {function name inputs groups} {
    foreach group $groups {
        foreach form [dict get $::forms $function] {
            lassign $form kind pins
            set free [expr {[dict exists $::spare_free $group,$kind] ? [dict get $::spare_free $group,$kind] : {}}]
            if {![llength $free]} {
                continue
            }
            set inst [lindex $free 0]
            dict set ::spare_free $group,$kind [lrange $free 1 end]
            foreach {pin index} $pins {
                connect_pin $inst $pin [lindex $inputs $index]
            }
            set net [$::block findNet eco_$name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block eco_$name]
            }
            [$inst findITerm Y] connect $net
            touch $net
            $inst setDoNotTouch 0
            lappend ::eco_cells [list eco_$name [$inst getName] $function]
            return eco_$name
        }
    }
    error "eco: no spare left for $function $name in $groups"
}

# groups by distance from an instance of the release
proc near {inst_name groups} {
    set box [[$::block findInst $inst_name] getBBox]
    set order {}
    foreach group $groups {
        set anchor [[$::block findInst spare_${group}_sdfh_0] getBBox]
        lappend order [list [expr {abs([$anchor xMin] - [$box xMin]) + abs([$anchor yMin] - [$box yMin])}] $group]
    }
    return [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
}

proc spare_left {kind groups} {
    set count 0
    foreach group $groups {
        if {[dict exists $::spare_free $group,$kind]} {
            incr count [llength [dict get $::spare_free $group,$kind]]
        }
    }
    return $count
}

proc can {function groups} {
    set count 0
    foreach form [dict get $::forms $function] {
        incr count [spare_left [lindex $form 0] $groups]
    }
    return $count
}

# Takes a spare flop and returns its QN net, which stays the next scan input
# of its chain. Its D is wired once its next state is built.
proc flop {name groups} {
    foreach group $groups {
        set free [expr {[dict exists $::spare_free $group,sdfh] ? [dict get $::spare_free $group,sdfh] : {}}]
        if {[llength $free]} {
            set inst [lindex $free 0]
            dict set ::spare_free $group,sdfh [lrange $free 1 end]
            dict set ::flops $name $inst
            lappend ::eco_cells [list $name [$inst getName] SDFH]
            return [[[$inst findITerm QN] getNet] getName]
        }
    }
    error "eco: no spare flop left for $name in $groups"
}

proc flop_data {name data} {
    connect_pin [dict get $::flops $name] D $data
}

proc reconnect {inst_name pin net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    connect_pin $inst $pin $net
}

global_route -start_incremental

# The core copy's multiplexers take the groups of their flops, beside the
# cluster output registers, and the merge lanes what is left there. The
# fabric clock's logic comes last: it has a 4 ns period, and its address
# decode, whose inputs have half of it, stands in the spine groups nearest
# the west strip, so that the bits' own gates stay beside their flops.
set lane_groups {west_clk_0 west_clk_1 west_clk_2 west_hclk_0 west_hclk_1 west_hclk_2}
set fabric {west_hclk_1 west_hclk_2 west_hclk_0 west_hclk_3 west_hclk_4 west_clk_2 west_clk_1 west_clk_0}
set decode [concat spine_clk_0 spine_clk_1 $fabric]

# registers
# The mask and its core copy are held true, so each QN is a complement.
set select_q_n [flop u_ahb_regs.data_select\[5\] {west_hclk_1 west_hclk_2 west_hclk_0}]
set mask_n {}
set copy_n {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend mask_n [flop u_ahb_regs.tile_mask\[$bit\] {west_hclk_1 west_hclk_2 west_hclk_0 west_hclk_3 west_hclk_4}]
}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend copy_n [flop u_config.tile_mask\[$bit\] {west_clk_0 west_clk_1 west_clk_2}]
}

# cluster valid (bit 31) and region error (bit 23)
# The NAND2 that closed each of these bits gives way to an AOI21 with the
# lane's mask (eco_lane0_masked, eco_lane1_masked, built below), placed
# first so that it sits beside its register.
set cleared {
    {{u_merge.clu_data[23]$_DFF_P_} net43306 net43307} {{u_merge.clu_data[31]$_DFF_P_} _05696_ net43144}
    {{u_merge.clu_data[55]$_DFF_P_} net43337 net43145} {{u_merge.clu_data[63]$_DFF_P_} net43712 net43146}
}
foreach field $cleared lane {0 0 1 1} {
    lassign $field register high low
    regexp {clu_data\[([0-9]+)\]} $register -> bit
    set groups [near $register $lane_groups]
    set out [gate AOI21 clu_data_$bit [list $high $low eco_lane${lane}_masked] $groups]
    reconnect $register D $out
}

# core copy
# capture (_07397_) and its complement (_07398_) pick the mask or the held
# copy. Each multiplexer takes the group of its own flop first. The copy's
# twelve multiplexers hang on spare BUFx4 cells, because on release 1.1's
# BUFx2 and INVx1 the capture ran at 384 and 515 ps and the threshold bits
# missed setup by 94 ps.
set capture [gate BUF capture {_07397_} {west_clk_0}]
set capture_n [gate BUF capture_n {_07398_} {west_clk_1}]
set mask {}
for {set bit 0} {$bit < 12} {incr bit} {
    lappend mask [gate INV mask_$bit [list [lindex $mask_n $bit]] $fabric]
}
set homes {west_clk_0 west_clk_1 west_clk_2}
for {set bit 0} {$bit < 12} {incr bit} {
    set home [lindex $homes [expr {$bit / 4}]]
    set groups [concat $home [lsearch -all -inline -not $homes $home] west_hclk_0 west_hclk_1]
    set value [lindex $mask $bit]
    set complement [lindex $mask_n $bit]
    set held_n [lindex $copy_n $bit]
    if {[spare_left aoi22 [list $home]]} {
        set next [gate AOI22 copy_next_$bit [list $capture $complement $capture_n $held_n] $groups]
    } elseif {[spare_left ao22 [list $home]]} {
        set held [gate INV copy_held_$bit [list $held_n] $groups]
        set next [gate AO22 copy_next_$bit [list $capture $value $capture_n $held] $groups]
    } elseif {[spare_left oai21 [list $home]]} {
        set load_n [gate NAND2 copy_load_n_$bit [list $capture $value] $groups]
        set next [gate OAI21 copy_next_$bit [list $capture $held_n $load_n] $groups]
    } else {
        set load_n [gate NAND2 copy_load_n_$bit [list $capture $value] $groups]
        set held [gate INV copy_held_$bit [list $held_n] $groups]
        set keep_n [gate NAND2 copy_keep_n_$bit [list $capture_n $held] $groups]
        set next [gate NAND2 copy_next_$bit [list $load_n $keep_n] $groups]
    }
    flop_data u_config.tile_mask\[$bit\] $next
}

# merge lanes
# Phase p of lane l carries tile 2p+l, and the lane is masked when a selected
# phase carries a masked tile. The phase selects come as complements from
# the first word's valid and the phase registers, the copy bits as QN. Each
# pair of phases is a NOR2 for the first phase's term, its inverse, and an
# OAI21 (or a NAND2 over both inverse terms) that adds the second phase's
# term.
# Phase 2 is taken behind its buffer load_slew46722 (net46721): on the
# register's own QN the two lane loads cost the path from phase_active[2]
# to clu_data[49] 19 ps at SS.
set phase_n {_03495_ _03496_ net46721 _00198_ _00199_ _00200_}
set phase_registers {{tile[0].u_word_pipe1.valid$_SDFF_PP0_} {u_merge.phase_active[1]$_SDFF_PP0_} {u_merge.phase_active[2]$_DFF_P_}
    {u_merge.phase_active[3]$_DFF_P_} {u_merge.phase_active[4]$_DFF_P_} {u_merge.phase_active[5]$_DFF_P_}}
for {set lane 0} {$lane < 2} {incr lane} {
    set pairs {}
    for {set phase 0} {$phase < 6} {incr phase 2} {
        set first [expr {2 * $phase + $lane}]
        set second [expr {$first + 2}]
        set second_phase_n [lindex $phase_n [expr {$phase + 1}]]
        set groups [near [lindex $phase_registers $phase] $lane_groups]
        set term [gate NOR2 lane${lane}_term_$phase [list [lindex $phase_n $phase] [lindex $copy_n $first]] $groups]
        set term_n [gate INV lane${lane}_term_n_$phase [list $term] $groups]
        set groups [near [lindex $phase_registers [expr {$phase + 1}]] $lane_groups]
        if {[spare_left oai21 [lrange $groups 0 1]]} {
            lappend pairs [gate OAI21 lane${lane}_pair_$phase [list $second_phase_n [lindex $copy_n $second] $term_n] $groups]
        } else {
            set other [gate NOR2 lane${lane}_other_$phase [list $second_phase_n [lindex $copy_n $second]] $groups]
            set other_n [gate INV lane${lane}_other_n_$phase [list $other] $groups]
            lappend pairs [gate NAND2 lane${lane}_pair_$phase [list $term_n $other_n] $groups]
        }
    }
    set groups [near [lindex $cleared [expr {2 * $lane}] 0] $lane_groups]
    set none [gate NOR2 lane${lane}_none [lrange $pairs 0 1] $groups]
    set last_n [gate INV lane${lane}_last_n [list [lindex $pairs 2]] $groups]
    gate NAND2 lane${lane}_masked [list $none $last_n] $groups

}

# address 0x014 in the address phase
# accept and reset (_05484_ and net34), address bits 11:5 zero (_05490_,
# _05487_), bits 4 and 2 (net9, net7) and bit 3 (net8)
set accept_n [gate NAND2 accept_n {_05484_ net34} $decode]
set upper_n [gate NAND2 upper_n {_05490_ _05487_} $decode]
set low_n [gate NAND2 low_n {net9 net7} $decode]
set accept_upper [gate NOR2 accept_upper [list $accept_n $upper_n] $decode]
set low [gate NOR2 low [list $low_n net8] $decode]
set select_n [gate NAND2 select_n [list $accept_upper $low] $decode]

# refused write: HWRITE (net33) with the RUN that the data phase leaves (_05495_)
set refuse_n [gate NAND2 refuse_n {net33 _05495_} $decode]
set refuse [gate INV refuse [list $refuse_n] $decode]
set data_select [gate NOR2 data_select [list $select_n $refuse] $decode]
set error_start [gate NOR2 error_start [list $select_n $refuse_n] $decode]
set error_any [gate OR2 error_any [list $error_start _07610_] $decode]
reconnect {u_ahb_regs.error_wait$_SDFF_PP0_} D $error_any
reconnect _11274_ B $error_any
flop_data u_ahb_regs.data_select\[5\] $data_select

# data phase
# data_write (net46651)
set write_reset_n [gate NAND2 write_reset_n {net46651 net34} $decode]
set write [gate NOR2 write [list $select_q_n $write_reset_n] $fabric]
set reset_n [gate INV reset_n {net34} $fabric]
set hold [gate NOR2 hold [list $reset_n $write] $fabric]
set hold_n [gate INV hold_n [list $hold] $fabric]
set read [gate NOR2 read [list $select_q_n net46651] $fabric]

# The write, hold and read selects reach twelve bits each, some in the
# spine groups, so each goes through a spare BUFx4.
set write [gate BUF write_buffered [list $write] $fabric]
set hold [gate BUF hold_buffered [list $hold] $fabric]
set read [gate BUF read_buffered [list $read] $fabric]

# TILE_MASK bits
# Write data comes from the port buffers, and the read data goes in front
# of each output buffer. Bits 0 to 3 leave release 1.1's read data through
# an inverter, whose input serves a NAND2 form when the AO22 gates run out.
set write_data {net18 net24 net25 net26 net27 net28 net29 net30 net31 net32 net19 net20}
set read_data {
    {output1259 net1260 _04028_} {output1265 net1266 _04031_} {output1266 net1267 _04033_} {output1267 net1268 _04034_}
    {output1268 net1269} {output1269 net1270} {output1270 net1271} {output1271 net1272}
    {output1272 net1273} {output1273 net1274} {output1260 net1261} {output1261 net1262}
}
set error_terms {_09194_ _09197_ _09200_ _09203_ _09206_ _09209_ _09212_ _09215_ _09218_ _09221_ _09224_ _09227_}
# AO22 gates are the scarce ones, so the read data of bits 4 to 11, which
# has no other short form, takes them first.
foreach bit {4 5 6 7 8 9 10 11 0 1 2 3} {
    set value [lindex $mask $bit]
    lassign [lindex $read_data $bit] buffer source inverse
    if {[spare_left ao22 $fabric]} {
        set out [gate AO22 read_data_$bit [list $read $value $source $source] $fabric]
    } else {
        if {$inverse eq ""} {
            set inverse [gate INV read_release_n_$bit [list $source] $fabric]
        }
        set term_n [gate NAND2 mask_read_n_$bit [list $read $value] $fabric]
        set out [gate NAND2 read_data_$bit [list $inverse $term_n] $fabric]
    }
    reconnect $buffer A $out
}

for {set bit 0} {$bit < 12} {incr bit} {
    set data [lindex $write_data $bit]
    set complement [lindex $mask_n $bit]
    set value [lindex $mask $bit]
    if {[spare_left ao22 $fabric]} {
        set next [gate AO22 mask_next_$bit [list $write $data $hold $value] $fabric]
    } elseif {[spare_left oai21 $fabric]} {
        set load_n [gate NAND2 mask_load_n_$bit [list $write $data] $fabric]
        set next [gate OAI21 mask_next_$bit [list $hold_n $complement $load_n] $fabric]
    } elseif {[can NAND2 $fabric] > 2} {
        set load_n [gate NAND2 mask_load_n_$bit [list $write $data] $fabric]
        set hold_value_n [gate NAND2 mask_hold_n_$bit [list $hold $value] $fabric]
        set next [gate NAND2 mask_next_$bit [list $load_n $hold_value_n] $fabric]
    } else {
        # The west strip is full: the bit's next state is built in a spine
        # group, with the mask bit sent there through a spare BUFx4, so that
        # the long wire does not load the crossing into the core copy.
        set far [gate BUF mask_far_$bit [list $value] $fabric]
        set next [gate AO22 mask_next_$bit [list $write $data $hold $far] $decode]
        set value $far
    }
    flop_data u_ahb_regs.tile_mask\[$bit\] $next

    # the error event of a masked tile is dropped
    # One inverted reset serves three bits: a single INVx2 for all twelve
    # ran at 0.65 ns at SS.
    if {$bit % 3 == 0} {
        set local_reset_n [gate INV reset_n_$bit {net34} $fabric]
    }
    if {[can NOR2 $fabric]} {
        set allowed [gate NOR2 error_allowed_$bit [list $local_reset_n $value] $fabric]
    } else {
        if {$value eq [lindex $mask $bit]} {
            set value [gate BUF mask_far_$bit [list $value] $fabric]
        }
        set allowed [gate NOR2 error_allowed_$bit [list $local_reset_n $value] $decode]
    }
    reconnect [lindex $error_terms $bit] A1 $allowed
}

# drive
# Every west group is used, so some nets run to the spine groups, and the
# spare gates are x1. Buffers are added on the ECO's nets alone: every other
# net and every placed cell is held, the fillers of the west strip and
# around the two spine groups make room, and the placed cells stay locked
# while the buffers are legalized, so no cell of release 1.1 moves.
source flow/strips.tcl
set dbu [$block getDbUnitsPerMicron]
set windows [list [dict get [strip_boxes] west]]
foreach group {spine_clk_0 spine_clk_1} {
    set anchor [[$block findInst spare_${group}_sdfh_0] getBBox]
    lassign [dict get [strip_boxes] spine] x0 y0 x1 y1
    lappend windows [list [expr {[$anchor xMin] - 25 * $dbu}] $y0 [expr {[$anchor xMin] + 25 * $dbu}] $y1]
}
set fillers 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach window $windows {
        lassign $window x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbInst_destroy $inst
            incr fillers
            break
        }
    }
}

set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![dict exists $::touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch] [$inst getLocation] [$inst getOrient]]
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
# At a slew margin of 10% the routed wires left seven pins up to 37 ps over
# the limit, so the margin is 30%.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 30 -cap_margin 10

# The resizer shifts neighbours of its buffers by a site or two, so every
# placed cell goes back to its place and is locked, and only the buffers are
# legalized.
set added {}
foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
        lassign [dict get $placed [$inst getName]] status kept location orient
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
    } else {
        $inst rename eco_drive_[llength $added]
        lappend added $inst
    }
}
detailed_placement
dict for {name state} $placed {
    set inst [$block findInst $name]
    lassign $state status kept
    $inst setPlacementStatus $status
    $inst setDoNotTouch $kept
}
foreach net $held {
    $net setDoNotTouch 0
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            touch [$iterm getNet]
        }
    }
    lappend ::eco_cells [list drive [$inst getName] [[$inst getMaster] getName]]
}
filler_placement {FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_SL}
global_connect
check_placement
puts [format "eco: %d buffers added, %d fillers taken out" [llength $added] $fillers]

# report
set report [open $results/eco_cells.rpt w]
foreach cell $::eco_cells {
    puts $report [join $cell " "]
}
foreach key [lsort [dict keys $::spare_free]] {
    if {[llength [dict get $::spare_free $key]]} {
        puts $report "free $key [llength [dict get $::spare_free $key]]"
    }
}
close $report
puts [format "eco: %d spare cells used, %d nets touched" [llength [lsearch -all -not -index 0 $::eco_cells drive]] \
    [dict size $::touched]]

# register names
# The spare flops keep their names. The map gives the register of the
# patched RTL that each one holds, for the equivalence check.
set report [open $results/eco_registers.map w]
dict for {name inst} $::flops {
    puts $report "[$inst getName] $name"
}
close $report

# layout constraints
# The patched SDC names the core copy u_config.tile_mask, which is held by
# spare flops here, so the layout's SDC names those flops in its place.
set copies [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11} {[dict get $::flops u_config.tile_mask\[$bit\]] getName}]
foreach mode {func shift} {
    set source [open $::env(SDC_[string toupper $mode])]
    set text [read $source]
    close $source
    if {[string first u_config.tile_mask* $text] < 0} {
        error "eco: $mode SDC does not name u_config.tile_mask"
    }
    set target [open $results/ecf_top_$mode.sdc w]
    puts -nonewline $target [string map [list u_config.tile_mask* $copies] $text]
    close $target
    set ::env(SDC_[string toupper $mode]) $results/ecf_top_$mode.sdc
}
read_mode func

# route the touched nets again
dict for {name net} $::touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set report [open $results/eco_nets.rpt w]
puts $report [join [lsort [dict keys $::touched]] \n]
close $report
global_route -end_incremental
detailed_route -output_drc $results/6_final_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $results/6_final.v

extract_wires 6_final
top_report 6_final
