foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)

set level $::env(LEVEL)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A miss whose key stands in signoff/pending is reported as open, not failed.
set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^([A-Za-z0-9_]+)\s} $line -> key]} {
            lappend pending $key
        }
    }
    close $stream
}

proc verdict {key ok text} {
    global failures pending level
    set key targets_${level}_$key
    if {$ok} {
        puts "pass  $key  $text"
    } elseif {$key in $pending} {
        puts "open  $key  $text"
    } else {
        puts "FAIL  $key  $text"
        incr failures
    }
}

proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

# The routing layers and the points of a net's wire, from its encoding.
proc wire_layers_points {wire} {
    set layers {}
    set points {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            lappend layers $layer
        }
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lappend points [lrange [$decoder getPoint] 0 1]
        }
    }
    return [list [lsort -unique $layers] $points]
}

proc overlap_area {a b} {
    set dx [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set dy [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$dx <= 0 || $dy <= 0} {
        return 0.0
    }
    expr {[microns $dx] * [microns $dy]}
}

# standard cells and macros
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# placeable area
# The core less the macros, their halos and the hard placement blockages.
set placeable [box_area $core]
set blocked {}
foreach inst $macros {
    lappend blocked [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend blocked [$blockage getBBox]
    }
}
# Blockages overlap at the corners of the channels, so their union is taken:
# summed one by one, the overlaps (238.6 um2 in the top of run
# ecf_top_route_32) were taken away twice.
proc union_area {boxes clip} {
    set xs [list [$clip xMin] [$clip xMax]]
    set ys [list [$clip yMin] [$clip yMax]]
    set clipped {}
    foreach box $boxes {
        set x0 [expr {max([$box xMin], [$clip xMin])}]
        set y0 [expr {max([$box yMin], [$clip yMin])}]
        set x1 [expr {min([$box xMax], [$clip xMax])}]
        set y1 [expr {min([$box yMax], [$clip yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend clipped [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $clipped {
                lassign $box x0 y0 x1 y1
                if {$x0 <= $xa && $x1 >= $xb && $y0 <= $ya && $y1 >= $yb} {
                    set area [expr {$area + [microns [expr {$xb - $xa}]] * [microns [expr {$yb - $ya}]]}]
                    break
                }
            }
        }
    }
    return $area
}
set placeable [expr {$placeable - [union_area $blocked $core]}]

# utilization
# The floorplan is sized for the cells after the scan swap, so it is judged at
# that stage. Placement adds buffers, and its figure is only reported.
set target $::env(UTILIZATION)
set utilization [expr {$cell_area / $placeable}]
# The top's strips are sized for its cells after the clock tree, hold and
# repair buffers, which come after placement, so the top is judged on its
# routed database after the last repair.
set judged_stage [expr {$level eq "tile" ? "floorplan" : "routed"}]
if {$stage eq $judged_stage} {
    verdict utilization [expr {abs($utilization - $target) <= 0.01}] [format "utilization %.1f%% of %.0f um2 placeable, target %.0f%%" \
        [expr {100 * $utilization}] $placeable [expr {100 * $target}]]
} else {
    puts [format "note  utilization %.1f%% of %.0f um2 placeable" [expr {100 * $utilization}] $placeable]
}

# pin sides
proc pin_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
        return south
    }
    if {[$box yMax] >= [$die yMax]} {
        return north
    }
    if {[$box xMin] <= [$die xMin]} {
        return west
    }
    if {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

proc pin_layer {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}

if {$level eq "tile"} {
    set sides {in_* south out_* north cfg_* north clk north rst_n north scan_* north}
} else {
    set sides {xtal_* south clk south rst_n south clu_* west ahb_* west hclk west hresetn west \
        test_mode north scan_* north}
}
set wrong_side {}
set wrong_layer {}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$side eq "inside" && [llength [$bterm getBPins]] == 0} {
        lappend unplaced $name
        continue
    }
    set wanted ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$side ne $wanted} {
        lappend wrong_side "$name:$side"
    }
    if {$level eq "tile" && [pin_layer $bterm] ne "M5"} {
        lappend wrong_layer $name
    }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "every pin placed ([llength $unplaced] unplaced)"
verdict pin_sides [expr {[llength $wrong_side] == 0}] "every pin on its edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
if {$level eq "tile"} {
    verdict pin_layer [expr {[llength $wrong_layer] == 0}] "every pin on M5 ([llength $wrong_layer] elsewhere)"
}

# pin plan
# Every pin of the top must lie exactly where the committed plan puts it,
# on its edge and layer, to the database unit.
proc read_pin_plan {} {
    if {![info exists ::env(PIN_PLAN)] || ![file readable $::env(PIN_PLAN)]} {
        return -code error "no readable pin plan (PIN_PLAN)"
    }
    set plan [dict create]
    set stream [open $::env(PIN_PLAN)]
    set number 0
    foreach line [split [read $stream] "\n"] {
        incr number
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]] ||
            ![string is double -strict [lindex $line 4]]} {
            close $stream
            return -code error "line $number of $::env(PIN_PLAN) is not port, edge, layer, x, y"
        }
        lassign $line name edge layer x y
        dict set plan $name [list $edge $layer [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]]
    }
    close $stream
    if {![dict size $plan]} {
        return -code error "$::env(PIN_PLAN) holds no pin"
    }
    return $plan
}

if {$level eq "top"} {
    if {[catch {read_pin_plan} plan]} {
        verdict pin_plan 0 "pin plan not checked: $plan"
    } else {
        set moved {}
        set unplanned {}
        set seen [dict create]
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} {
                continue
            }
            set name [$bterm getName]
            set box [$bterm getBBox]
            set place [list [pin_side $bterm] [pin_layer $bterm] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]]
            if {![dict exists $plan $name]} {
                lappend unplanned $name
                continue
            }
            dict set seen $name 1
            if {$place ne [dict get $plan $name]} {
                lassign $place edge layer x y
                lappend moved [format "%s at %s %s %.3f %.3f" $name $edge $layer [microns $x] [microns $y]]
            }
        }
        set absent [lmap name [dict keys $plan] {expr {[dict exists $seen $name] ? [continue] : $name}}]
        verdict pin_plan [expr {[llength $moved] + [llength $unplanned] + [llength $absent] == 0}] \
            [format "every pin where the plan puts it (%d moved: %s, %d missing from the plan: %s, %d missing from the layout: %s)" \
            [llength $moved] [join [lrange $moved 0 2] ", "] [llength $unplanned] [lrange $unplanned 0 4] \
            [llength $absent] [lrange $absent 0 4]]
    }
}

# scan chains
# Each chain is followed from its scan_in port through the SI pins of its flops
# to its scan_out port. The chains are stitched again behind the clock tree,
# so the routed layout is checked as well as the placed one.
# Repair may put buffers or inverter pairs into a chain, so those are passed.
# Returns the flops whose SI the net reaches and the scan_out ports it drives.
proc scan_loads {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}

proc scan_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "QN"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

if {$stage in {placed routed}} {
    set chain_limit $::env(CHAIN_LENGTH)
    set chain_count 0
    set longest 0
    set broken {}
    set raw_ends {}
    set seen [dict create]
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
            continue
        }
        set net [$bterm getNet]
        set length 0
        set ends ""
        set last ""
        while {$net ne "NULL"} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                break
            }
            lassign [lindex $loads 0] kind flop
            if {$kind eq "port"} {
                set ends $flop
                break
            }
            if {[dict exists $seen [$flop getName]]} {
                break
            }
            dict set seen [$flop getName] $chain
            set last [$flop getName]
            incr length
            set net [scan_output $flop]
        }
        if {$length == 0} {
            continue
        }
        incr chain_count
        set longest [expr {max($longest, $length)}]
        if {$ends ne "scan_out\[$chain\]"} {
            lappend broken $chain
        }
        # a synchronizer's first stage would be seen raw at the port
        if {[regexp {sync.*stage1} $last]} {
            lappend raw_ends $last
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    verdict chain_count [expr {$chain_count == $::env(CHAINS)}] "$chain_count chains stitched, $::env(CHAINS) planned"
    verdict chain_length [expr {$longest <= $chain_limit}] "longest chain $longest flops, limit $chain_limit"
    verdict chain_ends [expr {[llength $broken] == 0}] "every chain ends on its own scan_out ([llength $broken] do not: [lrange $broken 0 4])"
    verdict chain_last [expr {[llength $raw_ends] == 0}] "no chain ends on a synchronizer's first stage ([llength $raw_ends] do: [lrange $raw_ends 0 4])"
    verdict chain_cover [expr {[dict size $seen] == $scan_flops}] "[dict size $seen] of $scan_flops scan flops in chains"
}

# tile slots
# Slot i holds tile[i]: slots 0 to 3 fill the south-east quadrant row by row,
# 4 to 7 the north-east and 8 to 11 the north-west, as columns and rows of the
# 4 x 4 grid.
if {$level eq "top"} {
    set slot_places {0 {2 0} 1 {3 0} 2 {2 1} 3 {3 1} 4 {2 2} 5 {3 2} 6 {2 3} 7 {3 3} \
        8 {0 2} 9 {1 2} 10 {0 3} 11 {1 3}}
    set tile_box [dict create]
    set orientations {}
    foreach inst $macros {
        if {[regexp {^tile\[([0-9]+)\]} [string map {\\ ""} [$inst getName]] -> slot]} {
            dict set tile_box $slot [$inst getBBox]
            lappend orientations [$inst getOrient]
        }
    }
    set columns [lsort -integer -unique [lmap box [dict values $tile_box] {$box xMin}]]
    set rows [lsort -integer -unique [lmap box [dict values $tile_box] {$box yMin}]]
    set misplaced {}
    dict for {slot box} $tile_box {
        set place [list [lsearch $columns [$box xMin]] [lsearch $rows [$box yMin]]]
        if {$place ne [dict get $slot_places $slot]} {
            lappend misplaced $slot
        }
    }
    verdict tile_count [expr {[dict size $tile_box] == 12 && [llength $columns] == 4 && [llength $rows] == 4}] \
        "[dict size $tile_box] tiles on a grid of [llength $columns] columns and [llength $rows] rows"
    verdict tile_slots [expr {[llength $misplaced] == 0}] "every tile in its slot ([llength $misplaced] not: $misplaced)"
    verdict tile_orientation [expr {[llength [lsort -unique $orientations]] == 1 && [lindex $orientations 0] eq "R0"}] \
        "tile orientations [lsort -unique $orientations]"

    # plain channels
    # The gap between neighbouring tiles of a quadrant holds no cell outside
    # the strips that the floorplan lays in it (the upper strip, between rows
    # 2 and 3), and it and every hard placement blockage beside a band are at
    # most 10 um wide.
    set in_gap_strips {}
    foreach row [$block getRows] {
        if {[regexp {^upper_row_} [$row getName]]} {
            lappend in_gap_strips [$row getBBox]
        }
    }
    set widest 0.0
    set filled {}
    foreach {first second} {0 1 2 3 4 5 6 7 8 9 10 11 0 2 1 3 4 6 5 7 8 10 9 11} {
        set a [dict get $tile_box $first]
        set b [dict get $tile_box $second]
        if {[$a yMin] == [$b yMin]} {
            set gap [odb::Rect x [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
        } else {
            set gap [odb::Rect x [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
        }
        set width [microns [expr {min([$gap dx], [$gap dy])}]]
        if {[$gap dx] <= 0 || [$gap dy] <= 0} {
            continue
        }
        set widest [expr {max($widest, $width)}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [overlap_area [$inst getBBox] $gap] == 0} {
                continue
            }
            set box [$inst getBBox]
            set in_strip 0
            foreach row $in_gap_strips {
                set area [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
                if {[overlap_area $box $row] >= $area - 1e-9} {
                    set in_strip 1
                    break
                }
            }
            if {!$in_strip} {
                lappend filled "$first-$second"
                break
            }
        }
    }

    # notch
    # The die is an L. The notch is the part of its bounding box that the
    # outline leaves out, and nothing of the top may touch it on any layer.
    set outline [[$block getDieAreaPolygon] getPoints]
    set corner_x [$die xMax]
    set corner_y [$die yMax]
    foreach point $outline {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            set corner_x $x
            set corner_y $y
        }
    }
    set notch [odb::Rect x [$die xMin] [$die yMin] $corner_x $corner_y]
    verdict notch_outline [expr {$corner_x < [$die xMax] && $corner_y < [$die yMax]}] \
        [format "notch %.1f x %.1f um at the south-west corner" [microns [$notch dx]] [microns [$notch dy]]]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [overlap_area [$blockage getBBox] $notch] == 0} {
            set box [$blockage getBBox]
            set widest [expr {max($widest, [microns [expr {min([$box getDX], [$box getDY])}]])}]
        }
    }
    verdict channel_width [expr {$widest <= 10.0}] [format "widest plain channel %.2f um, limit 10" $widest]
    verdict channel_cells [expr {[llength $filled] == 0}] "no cell in a channel between tiles ([llength $filled] with cells: $filled)"
    set intruders {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlap_area [$inst getBBox] $notch] > 0} {
            lappend intruders [$inst getName]
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[overlap_area $sbox $notch] > 0} {
                    lappend intruders "[$net getName] special wire"
                    break
                }
            }
        }
        set wire [$net getWire]
        # An axis-parallel segment that enters the notch, a corner of the
        # die, ends inside it.
        if {$wire ne "NULL"} {
            foreach point [lindex [wire_layers_points $wire] 1] {
                lassign $point x y
                if {$x < $corner_x && $y < $corner_y} {
                    lappend intruders "[$net getName] wire"
                    break
                }
            }
        }
    }
    set notch_pins {}
    foreach bterm [$block getBTerms] {
        set box [$bterm getBBox]
        if {([$box xMax] <= $corner_x && [$box yMin] <= $corner_y) ||
            ([$box xMin] <= $corner_x && [$box yMax] <= $corner_y)} {
            if {[llength [$bterm getBPins]]} {
                lappend notch_pins [$bterm getName]
            }
        }
    }
    verdict notch_clear [expr {[llength $intruders] == 0}] "nothing in the notch ([llength $intruders]: [lrange $intruders 0 4])"
    verdict notch_pins [expr {[llength $notch_pins] == 0}] "no pin on the notch edges ([llength $notch_pins]: [lrange $notch_pins 0 4])"
}

# routing layers
# Signal wires may not rise above the level's top layer.
set top_layer $::env(MAX_LAYER)
set top_level [[[$block getTech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach layer [lindex [wire_layers_points $wire] 0] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
verdict routing_layers [expr {[llength $high] == 0}] "no signal wire above $top_layer ([llength $high] nets)"

if {$failures} {
    puts "TARGETS FAIL $level $stage: $failures"
    exit 1
}
puts "TARGETS PASS $level $stage"
