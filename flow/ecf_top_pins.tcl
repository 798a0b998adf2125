foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/2_1_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)

set block [ord::get_db_block]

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

set die_width 0
set die_height 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    set die_width [expr {max($die_width, [microns $x])}]
    set die_height [expr {max($die_height, [microns $y])}]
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

# crystal streams
# Each stream's pins lie under one of the two south-row tiles, by the parity
# of its slot, and every bit sits right under the tile pin that it feeds,
# beside the same bit of the other streams of that column. The streams then
# climb straight up, and no channel has to spread them out along the tiles.
set bit_port {in_valid xtal_valid in_bx0 xtal_bx0}
set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$grid getGridPatternX 0] offset - track
set offset [microns $offset]
set track [microns $track]
set pin_step [expr {2 * $track}]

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
            set x [expr {$center + ($rank - ([llength $streams] - 1) / 2.0) * $pin_step}]
            set x [expr {$offset + round(($x - $offset) / $track) * $track}]
            place_pin -pin_name "$port\[$index\]" -layer M5 -location [list $x 0] -pin_size {0.024 0.144} \
                -force_to_die_boundary
            incr rank
        }
    }
}

# clock and reset enter between the two south-row tiles, under the tree's root
lassign [tile_span 0] - gap_low
lassign [tile_span 1] gap_high
set_io_pin_constraint -pin_names {clk rst_n} -region [format "bottom:%.3f-%.3f" $gap_low $gap_high]

# cluster lanes and AHB-Lite
# Both sit beside the west strip that holds the merge and the AHB slave, the
# lanes in its lower half, nearest the words that arrive from the spine, and
# the fabric port in its upper half.
source flow/strips.tcl
lassign [dict get [strip_boxes] west] - west_low - west_high
set west_low [microns $west_low]
set west_high [microns $west_high]
set middle [expr {($west_low + $west_high) / 2}]
set_io_pin_constraint -pin_names [ports clu_*] -region [format "left:%.3f-%.3f" $west_low $middle]
set_io_pin_constraint -pin_names [concat hclk hresetn [ports ahb_*]] \
    -region [format "left:%.3f-%.3f" $middle $west_high]

# scan and test
# A tile's chain ports lie above its own column, and test_mode and scan_en
# above the middle of the north edge. The top's core chains are spread along
# the whole edge, and the stitch gives each the ports nearest its flops. The
# fabric chain lies above the west band and the first column.
for {set slot 0} {$slot < $tile_count} {incr slot} {
    lassign [tile_span $slot] low high
    set names {}
    for {set chain [expr {$tile_chains * $slot}]} {$chain < $tile_chains * ($slot + 1)} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $low $high]
}
lassign [tile_span 8] - first_column_high
set names {}
for {set chain [expr {$tile_chains * $tile_count}]} {$chain < $chains - 1} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $names -region [format "top:0-%.3f" $die_width]
set fabric_chain [expr {$chains - 1}]
set_io_pin_constraint -pin_names [list "scan_in\[$fabric_chain\]" "scan_out\[$fabric_chain\]"] \
    -region [format "top:0-%.3f" $first_column_high]
lassign [tile_span 9] - middle_low
lassign [tile_span 4] middle_high
set_io_pin_constraint -pin_names {test_mode scan_en} \
    -region [format "top:%.3f-%.3f" $middle_low $middle_high]

place_pins -hor_layers M4 -ver_layers M5

# pins against the outline
# Every pin must sit on an outer edge of the L. The notch's two edges take
# none, because the neighbouring block abuts there.
set notch_width $die_width
set notch_height $die_height
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign [lmap value $point {microns $value}] x y
    if {$x > 0 && $y > 0 && $x < $die_width && $y < $die_height} {
        set notch_width $x
        set notch_height $y
    }
}
set count [dict create south 0 west 0 north 0]
set length [dict create south [expr {$die_width - $notch_width}] west [expr {$die_height - $notch_height}] \
    north $die_width]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[microns [$box yMin]] == 0 && $x >= $notch_width} {
        dict incr count south
    } elseif {[microns [$box xMin]] == 0 && $y >= $notch_height} {
        dict incr count west
    } elseif {[microns [$box yMax]] == $die_height} {
        dict incr count north
    } else {
        error [format "pins: %s at %.3f %.3f is off the outer edges" [$bterm getName] $x $y]
    }
}

set report [open $::env(RESULTS)/2_2_pins.rpt w]
foreach edge {south west north} layer {M5 M4 M5} {
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set pitch [microns [expr {$layer eq "M4" ? [$tech_layer getPitchY] : [$tech_layer getPitchX]}]]
    set tracks [expr {int([dict get $length $edge] / $pitch)}]
    puts $report [format "%s edge %.1f um, %d pins on %s, %d tracks, %.1f%%" $edge [dict get $length $edge] \
        [dict get $count $edge] $layer $tracks [expr {100.0 * [dict get $count $edge] / $tracks}]]
}
close $report

write_db $::env(RESULTS)/2_2_pins.odb
write_def $::env(RESULTS)/2_2_pins.def
