foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/2_1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [string map {\\ ""} [$bterm getName]]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}

proc tile_span {slot} {
    set inst [[ord::get_db_block] findInst "tile\\\[$slot\\\].u_tile"]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]
}

# outline
# The notch's corner is the one point of the L inside its bounding box.
set die_width 0
set die_height 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set die_width [expr {max($die_width, [microns $x])}]
    set die_height [expr {max($die_height, [microns $y])}]
}
set notch_width $die_width
set notch_height $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign [lmap value $point {microns $value}] x y
    if {$x > 0 && $y > 0 && $x < $die_width && $y < $die_height} {
        set notch_width $x
        set notch_height $y
    }
}

set chains [llength [ports "scan_in*"]]
set tile_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tile_master [$inst getMaster]
        incr tile_count
    }
}
set tile_chains 0
foreach mterm [$tile_master getMTerms] {
    if {[string match scan_in* [$mterm getName]]} {
        incr tile_chains
    }
}

# tracks
# Pins sit on the M5 tracks of the south and north edges and on the M4
# tracks of the west edge, at least two tracks apart.
proc track_grid {layer direction} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    lassign [$grid getGridPattern$direction 0] offset - step
    list [microns $offset] [microns $step]
}
lassign [track_grid M5 X] x_offset x_track
lassign [track_grid M4 Y] y_offset y_track

proc on_track {value offset track} {
    format %.3f [expr {$offset + round(($value - $offset) / $track) * $track}]
}

proc north_pin {name x} {
    global x_offset x_track die_height north_x
    set x [on_track $x $x_offset $x_track]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size {0.024 0.084} \
        -force_to_die_boundary
    dict set north_x $name $x
}

proc west_pin {name y} {
    global y_offset y_track
    place_pin -pin_name $name -layer M4 -location [list 0 [on_track $y $y_offset $y_track]] \
        -pin_size {0.084 0.024} -force_to_die_boundary
}

# crystal streams
# Each stream's pins lie under one of the two south-row tiles, by the parity
# of its slot, and every bit sits right under the tile pin that it feeds,
# beside the same bit of the other streams of that column. The streams then
# climb straight up, and no channel has to spread them out along the tiles.
set bit_port {in_valid xtal_valid in_bx0 xtal_bx0}
set pin_step [expr {2 * $x_track}]

# The pins stop 0.144 um into the die, because the M5 supply pairs start at
# the first rail above the edge, 0.247 um in, and longer pins broke their
# spacing.
foreach column {0 1} {
    lassign [tile_span $column] origin
    set streams {}
    for {set slot $column} {$slot < $tile_count} {incr slot 2} {
        lappend streams $slot
    }
    foreach mterm [$tile_master getMTerms] {
        set name [$mterm getName]
        if {[$mterm getSigType] ne "SIGNAL" || [[$mterm getBBox] yMin] != 0} {
            continue
        }
        if {[regexp {^in_data\[([0-9]+)\]$} $name -> bit]} {
            set port "xtal_data"
        } elseif {[dict exists $bit_port $name]} {
            set port [dict get $bit_port $name]
            set bit 0
        } else {
            continue
        }
        set box [$mterm getBBox]
        set center [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set rank 0
        foreach slot $streams {
            set index [expr {$port eq "xtal_data" ? 100 * $slot + $bit : $slot}]
            set x [on_track [expr {$center + ($rank - ([llength $streams] - 1) / 2.0) * $pin_step}] $x_offset $x_track]
            place_pin -pin_name "$port\[$index\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.144} \
                -force_to_die_boundary
            incr rank
        }
    }
}

# clock and reset
# clk enters in the middle of the channel between the two south-row tiles,
# under the root of its tree, which climbs that channel. rst_n lies beside
# it on the west.
lassign [tile_span 0] - gap_low
lassign [tile_span 1] gap_high
set gap_middle [on_track [expr {($gap_low + $gap_high) / 2}] $x_offset $x_track]
foreach name {clk rst_n} x [list $gap_middle [expr {$gap_middle - 2 * $x_track}]] {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.084} -force_to_die_boundary
}

# cluster lanes and AHB-Lite
# Both sit beside the west strip, which holds the merge and the AHB-Lite
# slave: the lanes spread over its lower half, nearest the words that
# arrive from the spine, and the fabric port over its upper half. Packed at
# one pin a row under the middle, the lanes drew the merge into 19 um of
# the strip, and global routing overflowed the west band beside tile 8 (run
# ecf_top_pins_1).
proc spread_west {names low high} {
    global y_track
    set pitch [expr {$y_track * floor(($high - $low) / [llength $names] / $y_track)}]
    if {$pitch < 2 * $y_track} {
        error [format "pins: %d pins from %s on do not fit %.3f um of the west edge" [llength $names] \
            [lindex $names 0] [expr {$high - $low}]]
    }
    set y [expr {$low + ($high - $low - ([llength $names] - 1) * $pitch) / 2}]
    foreach name $names {
        west_pin $name $y
        set y [expr {$y + $pitch}]
    }
}
source flow/strips.tcl
lassign [dict get [strip_boxes] west] - west_low - west_high
set west_low [microns $west_low]
set west_high [microns $west_high]
set middle [expr {($west_low + $west_high) / 2}]

# Lane l carries clu_data bits from l times the lane width up, and its
# valid follows it. clu_bx0 serves both lanes and comes last.
set lane_count [llength [ports clu_valid*]]
set lane_width [expr {[llength [ports clu_data*]] / $lane_count}]
set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    for {set bit [expr {$lane * $lane_width}]} {$bit < ($lane + 1) * $lane_width} {incr bit} {
        lappend lanes "clu_data\[$bit\]"
    }
    lappend lanes "clu_valid\[$lane\]"
}
lappend lanes clu_bx0
if {[llength $lanes] != [llength [ports clu_*]]} {
    error "pins: the cluster lanes hold [llength $lanes] of the [llength [ports clu_*]] clu_* ports"
}
spread_west $lanes $west_low $middle

# The fabric port takes hclk and hresetn next to the middle, then its
# inputs and its outputs, each bus in order of bit.
set fabric {hclk hresetn}
foreach direction {INPUT OUTPUT} {
    foreach name [ports ahb_*] {
        if {[[$block findBTerm $name] getIoType] eq $direction} {
            lappend fabric $name
        }
    }
}
spread_west $fabric $middle $west_high

# tile chain ports
# Each tile chain port lies right above the tile pin on its net, so that
# its port buffer in the north strip and the climb to the tile line up.
# The tiles of one column share the pin's x, so their ports stand side by
# side in order of slot, spread over the tile's pitch of chain pins.
set north_x [dict create]
set tile_pitch ""
set chain_pins {}
foreach mterm [$tile_master getMTerms] {
    if {[string match scan_* [$mterm getName]]} {
        lappend chain_pins [[$mterm getBBox] xMin]
    }
}
set chain_pins [lsort -integer $chain_pins]
foreach left [lrange $chain_pins 0 end-1] right [lrange $chain_pins 1 end] {
    if {$tile_pitch eq "" || $right - $left < $tile_pitch} {
        set tile_pitch [expr {$right - $left}]
    }
}
set tile_pitch [microns $tile_pitch]

set columns [dict create]
for {set slot 0} {$slot < $tile_count} {incr slot} {
    dict lappend columns [lindex [tile_span $slot] 0] $slot
}
set groups [dict create]
foreach name [concat [ports scan_in*] [ports scan_out*]] {
    set net [[$block findBTerm $name] getNet]
    set tile_pin ""
    foreach iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {
        if {[[$iterm getInst] isBlock]} {
            set tile_pin $iterm
        }
    }
    if {$tile_pin eq ""} {
        continue
    }
    regexp {^tile\[([0-9]+)\]} [string map {\\ ""} [[$tile_pin getInst] getName]] -> slot
    lassign [tile_span $slot] origin
    set column [dict get $columns $origin]
    set step [expr {$x_track * max(2, floor($tile_pitch / [llength $column] / $x_track))}]
    set box [[$tile_pin getMTerm] getBBox]
    set center [expr {$origin + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set rank [lsearch $column $slot]
    north_pin $name [expr {$center + ($rank - ([llength $column] - 1) / 2.0) * $step}]
    dict lappend groups "$origin [lindex [split $name \[] 0]" [dict get $north_x $name]
}

# test_mode and scan_en
# Both lie above the channel along the notch's east edge, test_mode on its
# west side. The reset bypass that test_mode drives stands in the spine
# straight below, and the scan_en tree's trunk runs down that channel.
set channel_low 0
set channel_high $die_width
for {set slot 0} {$slot < $tile_count} {incr slot} {
    lassign [tile_span $slot] low high
    if {$high <= $notch_width} {
        set channel_low [expr {max($channel_low, $high)}]
    }
    if {$low >= $notch_width} {
        set channel_high [expr {min($channel_high, $low)}]
    }
}
set center [expr {($channel_low + $channel_high) / 2}]
north_pin test_mode [expr {$center - $x_track}]
north_pin scan_en [expr {$center + $x_track}]
dict set groups test [list [dict get $north_x test_mode] [dict get $north_x scan_en]]

# fabric chain
# The last chain holds the fabric side's flops, which are in the west
# strip, so its ports lie above the west band.
set fabric_chain [expr {$chains - 1}]
set first_column [lindex [lsort -real [dict keys $columns]] 0]
north_pin "scan_in\[$fabric_chain\]" [expr {$first_column / 2 - $x_track}]
north_pin "scan_out\[$fabric_chain\]" [expr {$first_column / 2 + $x_track}]
dict set groups fabric [list [dict get $north_x "scan_in\[$fabric_chain\]"] \
    [dict get $north_x "scan_out\[$fabric_chain\]"]]

# core chains
# The top's core chains are spread evenly, in order of chain, over the
# stretches of the north edge that the groups above leave free, each with
# its two ports side by side. The stitch pairs the chains with these ports
# in order of x.
set margin [expr {3 * $x_track}]
set taken {}
dict for {group places} $groups {
    set places [lsort -real $places]
    lappend taken [list [expr {[lindex $places 0] - $margin}] [expr {[lindex $places end] + $margin}]]
}
set free {}
set edge $margin
foreach interval [lsort -real -index 0 $taken] {
    lassign $interval low high
    if {$low > $edge} {
        lappend free [list $edge $low]
    }
    set edge [expr {max($edge, $high)}]
}
if {$die_width - $margin > $edge} {
    lappend free [list $edge [expr {$die_width - $margin}]]
}
set free_length 0.0
foreach stretch $free {
    set free_length [expr {$free_length + [lindex $stretch 1] - [lindex $stretch 0]}]
}
set core_chains [expr {$chains - 1 - $tile_chains * $tile_count}]
for {set index 0} {$index < $core_chains} {incr index} {
    set chain [expr {$tile_chains * $tile_count + $index}]
    set along [expr {($index + 0.5) * $free_length / $core_chains}]
    foreach stretch $free {
        lassign $stretch low high
        if {$along <= $high - $low} {
            break
        }
        set along [expr {$along - ($high - $low)}]
    }
    set center [expr {$low + $along}]
    north_pin "scan_in\[$chain\]" [expr {$center - $x_track}]
    north_pin "scan_out\[$chain\]" [expr {$center + $x_track}]
}

# pins against the outline
# Every port must have a pin on an outer edge of the L, at least two tracks
# from its neighbours. The notch's two edges take none, because the
# neighbouring block abuts there.
set count [dict create south 0 west 0 north 0]
set length [dict create south [expr {$die_width - $notch_width}] west [expr {$die_height - $notch_height}] \
    north $die_width]
set places [dict create]
set plan_lines {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        error "pins: $name has no pin"
    }
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[microns [$box yMin]] == 0 && $x >= $notch_width} {
        set edge south
        set along $x
    } elseif {[microns [$box xMin]] == 0 && $y >= $notch_height} {
        set edge west
        set along $y
    } elseif {[microns [$box yMax]] == $die_height} {
        set edge north
        set along $x
    } else {
        error [format "pins: %s at %.3f %.3f is off the outer edges" $name $x $y]
    }
    dict incr count $edge
    dict lappend places $edge [list $along $name]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    lappend plan_lines [list $edge $along [format "%-16s %-5s %-3s %9.3f %9.3f" $name $edge $layer $x $y]]
}
dict for {edge entries} $places {
    set pitch [expr {$edge eq "west" ? $y_track : $x_track}]
    set entries [lsort -real -index 0 $entries]
    foreach left [lrange $entries 0 end-1] right [lrange $entries 1 end] {
        if {[lindex $right 0] - [lindex $left 0] < 2 * $pitch - 1e-6} {
            error [format "pins: %s and %s on the %s edge are %.3f um apart" [lindex $left 1] [lindex $right 1] \
                $edge [expr {[lindex $right 0] - [lindex $left 0]}]]
        }
    }
}

# pin plan
# Every pin's place, by edge and along it, for make pin-plan to commit and
# for the target check to compare each run with.
set plan [open $::env(RESULTS)/2_2_pins.plan w]
puts $plan "# Pin plan of ecf_top: the centre of every pin in um, written by flow/ecf_top_pins.tcl at the"
puts $plan "# pin stage and copied here by make pin-plan. It is made again only when the outline changes."
puts $plan "# make check-targets fails on a pin of the layout that lies elsewhere or is missing here."
puts $plan [format "# %-14s %-5s %-3s %9s %9s" port edge layer x y]
foreach edge {south west north} {
    foreach line [lsort -real -index 1 [lsearch -all -inline -index 0 $plan_lines $edge]] {
        puts $plan [lindex $line 2]
    }
}
close $plan

set report [open $::env(RESULTS)/2_2_pins.rpt w]
foreach edge {south west north} layer {M5 M4 M5} {
    set tech_layer [$tech findLayer $layer]
    set pitch [microns [expr {$layer eq "M4" ? [$tech_layer getPitchY] : [$tech_layer getPitchX]}]]
    set tracks [expr {int([dict get $length $edge] / $pitch)}]
    puts $report [format "%s edge %.1f um, %d pins on %s, %d tracks, %.1f%%" $edge [dict get $length $edge] \
        [dict get $count $edge] $layer $tracks [expr {100.0 * [dict get $count $edge] / $tracks}]]
}
close $report

write_db $::env(RESULTS)/2_2_pins.odb
write_def $::env(RESULTS)/2_2_pins.def
