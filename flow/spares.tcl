set spare_tie TIELOx1_ASAP7_75t_R

# Cell area of one group: its cells and its two tie cells, in um2.
proc spare_group_area {cells} {
    set db [ord::get_db]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set area 0.0
    foreach {name count} [concat $cells [list $::spare_tie 2]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "spares: no cell $name"
        }
        set area [expr {$area + $count * [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return $area
}

# free stretches of each row
# Rows are keyed by their lower edge, and every placed cell and hard
# blockage takes its stretch out of the rows that it covers.
proc spare_row_map {} {
    set block [ord::get_db_block]
    set taken [dict create]
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict set rows [$box yMin] $row
        dict set taken [$box yMin] {}
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach box $boxes {
        dict for {y row} $rows {
            if {$y < [$box yMax] && [[$row getBBox] yMax] > [$box yMin]} {
                dict lappend taken $y [list [$box xMin] [$box xMax]]
            }
        }
    }
    return [list $rows $taken]
}

# Nearest legal spot to the anchor for a cell of the given width: the row
# and the left edge, both in database units.
proc spare_spot {rows taken width x y} {
    set best ""
    set best_cost 0
    foreach entry [lsort -real -index 0 [lmap {row_y row} $rows {
        list [expr {abs($row_y + [[$row getBBox] dy] / 2.0 - $y)}] $row_y
    }]] {
        lassign $entry dy row_y
        if {$best ne "" && $dy >= $best_cost} {
            break
        }
        set row [dict get $rows $row_y]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set origin [$box xMin]
        set start $origin
        foreach stretch [concat [lsort -integer -index 0 [dict get $taken $row_y]] [list [list [$box xMax] [$box xMax]]]] {
            lassign $stretch low high
            set left [expr {$origin + $site * int(ceil(($start - $origin) / double($site)))}]
            set right [expr {$origin + $site * int(floor(($low - $width - $origin) / double($site)))}]
            if {$right >= $left} {
                set wanted [expr {$origin + $site * round(($x - $width / 2.0 - $origin) / double($site))}]
                set spot [expr {min(max($wanted, $left), $right)}]
                set cost [expr {$dy + abs($spot + $width / 2.0 - $x)}]
                if {$best eq "" || $cost < $best_cost} {
                    set best [list $row_y $spot]
                    set best_cost $cost
                }
            }
            set start [expr {max($start, $high)}]
        }
    }
    return $best
}

# Places one group at its anchor (um) and ties it off. Flops hang on the
# clock's port net and the scan enable, so that the clock tree, the chains
# and the scan enable tree take them as ordinary scan flops. Gate outputs
# stay open.
proc place_spare_group {group cells clock x y} {
    upvar #0 spare_rows rows spare_taken taken
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$x * $dbu}]
    set y [expr {$y * $dbu}]
    set clock_net [[$block findBTerm $clock] getNet]
    set scan_enable [[$block findBTerm scan_en] getNet]

    set ties {}
    foreach index {0 1} {
        set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] spare_${group}_tie$index]
        set net [odb::dbNet_create $block spare_${group}_tie${index}_net]
        [$tie findITerm L] connect $net
        lappend ties $tie $net
    }
    lassign $ties flop_tie flop_net gate_tie gate_net

    set insts [list $flop_tie $gate_tie]
    foreach {name count} $cells {
        regexp {^([A-Z0-9]+?)x} $name -> kind
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block [$db findMaster $name] spare_${group}_[string tolower $kind]_$index]
            if {[$inst findITerm CLK] ne "NULL"} {
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm SE] connect $scan_enable
                [$inst findITerm D] connect $flop_net
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $gate_net
                    }
                }
            }
            lappend insts $inst
        }
    }

    foreach inst [lsort -command spare_wider $insts] {
        set width [[$inst getMaster] getWidth]
        set spot [spare_spot $rows $taken $width $x $y]
        if {$spot eq ""} {
            error "spares: no room for [$inst getName]"
        }
        lassign $spot row_y left
        set row [dict get $rows $row_y]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $left [expr {$left + $width}]]
    }
    return $insts
}

proc spare_wider {a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
}

# Places every group. Each entry is a group name, its clock and its anchor
# in um. The scan flops stay free of do-not-touch, because the clock tree,
# the chains and hold repair connect to them. The gates, the tie cells and
# the tie nets are kept from repair, and the remaining buffer from the
# removal of unloaded drivers.
proc place_spares {cells groups} {
    global spare_rows spare_taken
    lassign [spare_row_map] spare_rows spare_taken
    set all {}
    foreach {group clock x y} $groups {
        lappend all {*}[place_spare_group $group $cells $clock $x $y]
    }
    global_connect
    foreach inst $all {
        if {[$inst findITerm CLK] ne "NULL"} {
            continue
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
    set flops [llength [lmap inst $all {expr {[$inst findITerm CLK] ne "NULL" ? $inst : [continue]}}]]
    puts [format "spares: %d groups, %d cells, %d scan flops" [expr {[llength $groups] / 4}] [llength $all] $flops]
}

# tile groups
# The core is cut into a grid of equal squares, with a group at the centre
# of each, so that no cell is more than about 15 um from one.
proc tile_spare_groups {grid} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups {}
    for {set row 0} {$row < $grid} {incr row} {
        for {set column 0} {$column < $grid} {incr column} {
            lappend groups [expr {$row * $grid + $column}] clk \
                [expr {([$core xMin] + ($column + 0.5) * [$core dx] / $grid) / $dbu}] \
                [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $grid) / $dbu}]
        }
    }
    return $groups
}

# top groups
# The west groups lie around the mean height of the pins that their
# planned use serves, the fabric clock's beside the AHB-Lite registers and
# the core clock's beside the merge. The spine's groups stand at the
# eighths of its length, the south strip's at its thirds, all in the middle
# of their strips. Each band entry gives its groups' clock, count and the
# step between the west groups in um.
proc top_spare_groups {bands} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    source flow/strips.tcl
    set strips [strip_boxes]
    set groups {}
    foreach {band clock count step} $bands {
        lassign [lmap value [dict get $strips $band] {expr {$value / double($dbu)}}] x0 y0 x1 y1
        set middle [expr {($y0 + $y1) / 2}]
        for {set index 0} {$index < $count} {incr index} {
            switch $band {
                west {
                    set pattern [expr {$clock eq "hclk" ? "^ahb_" : "^clu_"}]
                    set ys {}
                    foreach bterm [$block getBTerms] {
                        if {[regexp $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
                            lappend ys [expr {[[$bterm getBBox] yCenter] / double($dbu)}]
                        }
                    }
                    set x [expr {($x0 + $x1) / 2}]
                    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] + ($index - ($count - 1) / 2.0) * $step}]
                }
                south {
                    set x [expr {$x0 + ($index + 1.0) * ($x1 - $x0) / ($count + 1)}]
                    set y $middle
                }
                default {
                    set x [expr {$x0 + ($index + 0.5) * ($x1 - $x0) / $count}]
                    set y $middle
                }
            }
            lappend groups ${band}_${clock}_$index $clock $x $y
        }
    }
    return $groups
}
