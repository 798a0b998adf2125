foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# routing
# The channels were sized for the capacity left by this adjustment.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# stream registers
# Every stream register is set right under the pin that it serves, two rows
# to a stream so that neighbouring bits fit side by side, and held there while
# the rest is placed. The pin registers take the bottom rows of the south
# strip, over the crystal pins. The pipeline stage of a south-east tile sits
# in the south strip above them, that of an upper tile in the top rows of the
# spine, under the tile pin it drives. Streams 10 and 11 are staged under the
# tile two columns east in the lower row, from where they climb and run west
# in the channel between rows 2 and 3. Left free, the placer drags registers
# along the strips toward their far ends, and the strips' few horizontal
# tracks overflow.
set block [ord::get_db_block]

proc strip_rows {prefix order} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        if {[string match ${prefix}_row_* [$row getName]]} {
            lappend rows [list [[$row getBBox] yMin] $row]
        }
    }
    lmap entry [lsort -integer $order -index 0 $rows] {lindex $entry 1}
}

# The register that a port or tile pin meets first, through at most two
# gates, forward from an input port and backward from a tile input.
proc register_behind {net forward} {
    for {set depth 0} {$depth < 3} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst isBlock] || [$iterm isOutputSignal] == $forward} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                return $inst
            }
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]} {
                    set next [$other getNet]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    return ""
}

set held {}
proc hold_under {pins rows first} {
    upvar held held
    set order 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x inst
        set row [lindex $rows [expr {$first + $order % 2}]]
        set site [[$row getSite] getWidth]
        set origin [[$row getBBox] xMin]
        set left [expr {$origin + $site * round(($x - [[$inst getMaster] getWidth] / 2 - $origin) / double($site))}]
        $inst setOrient [$row getOrient]
        $inst setLocation $left [[$row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend held $inst
        incr order
    }
}

proc box_middle {box} {
    expr {([$box xMin] + [$box xMax]) / 2}
}

set south_rows [strip_rows south -increasing]
set spine_rows [strip_rows spine -decreasing]

set stream_pins [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^xtal_data\[([0-9]+)\]$} $name -> bit]} {
        set slot [expr {$bit / 100}]
    } elseif {![regexp {^xtal_(?:valid|bx0)\[([0-9]+)\]$} $name -> slot]} {
        continue
    }
    set inst [register_behind [$bterm getNet] 1]
    if {$inst eq ""} {
        error "place: no register behind $name"
    }
    dict lappend stream_pins $slot [list [box_middle [$bterm getBBox]] $inst]
}
# pin registers
set stacked [dict create]
foreach slot [lsort -integer [dict keys $stream_pins]] {
    set column [lindex [[$block findInst "tile\\\[[expr {$slot % 2}]\\\].u_tile"] getLocation] 0]
    dict incr stacked south$column
    hold_under [dict get $stream_pins $slot] $south_rows [expr {2 * [dict get $stacked south$column] - 2}]
}

# pipeline stages
foreach slot [lsort -integer [dict keys $stream_pins]] {
    set tile [$block findInst "tile\\\[$slot\\\].u_tile"]
    set under [expr {$slot >= 10 ? [$block findInst "tile\\\[[expr {$slot - 6}]\\\].u_tile"] : $tile}]
    set column [lindex [$under getLocation] 0]
    set shift [expr {$column - [lindex [$tile getLocation] 0]}]
    set pins {}
    foreach iterm [$tile getITerms] {
        if {![string match in_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set inst [register_behind [$iterm getNet] 0]
        if {$inst ne ""} {
            lappend pins [list [expr {[box_middle [$iterm getBBox]] + $shift}] $inst]
        }
    }
    set band [expr {$slot < 4 ? "south" : "spine"}]
    dict incr stacked $band$column
    hold_under $pins [set ${band}_rows] [expr {2 * [dict get $stacked $band$column] - 2}]
}

# Placement goes by wire length alone. Timed placement weighs the broadcast
# nets that span the die so heavily that it drags whole bands' logic toward
# them, and the top's wiring then overflows the channels.
global_placement -density 0.70

foreach inst $held {
    $inst setPlacementStatus PLACED
}

# The band regions have done their work. Repair buffers join no region, and a
# region closes its rows to all other cells, so they are dropped here.
foreach region [[ord::get_db_block] getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}

source flow/ecf_top_scan_stitch.tcl

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# reports
set results $::env(RESULTS)
estimate_parasitics -placement
set placed_wns [sta::worst_slack -max]
set placed_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $results/4_place_paths.rpt
report_failing_paths -format tsv -max_count 200 -file $results/4_place_failing.tsv

# congestion, and timing over the global routes
global_route -allow_congestion -congestion_report_file $results/4_place_congestion.rpt -verbose
estimate_parasitics -global_routing
set routed_wns [sta::worst_slack -max]
set routed_tns [sta::total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $results/4_place_routed_paths.rpt
report_wire_length -summary > $results/4_place_wire.rpt

set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set strip_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set strip_area [expr {$strip_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
}

set report [open $results/4_place.rpt w]
puts $report [format "placement wns %.1f ps tns %.1f ps" $placed_wns $placed_tns]
puts $report [format "global route wns %.1f ps tns %.1f ps" $routed_wns $routed_tns]
puts $report [format "cells %d without taps, %.1f um2 in %.1f um2 of strips, %.1f%%" $cells $cell_area $strip_area \
    [expr {100.0 * $cell_area / $strip_area}]]
close $report

write_db $results/4_place.odb
write_def $results/4_place.def
