source flow/strips.tcl

proc write_strip_fill {block path} {
    set fill [open $path w]
    puts $fill [format "%-8s %12s %12s %8s %16s %12s" strip "area (um2)" "cells (um2)" fill \
        "repeaters (um2)" "hold (um2)"]
    set total_area 0.0
    set total_cells 0.0
    set total_repeaters 0.0
    set total_hold 0.0
    dict for {band edges} [strip_boxes] {
        lassign $edges x0 y0 x1 y1
        set area [expr {[strip_microns [expr {$x1 - $x0}]] * [strip_microns [expr {$y1 - $y0}]]}]
        set cells 0.0
        set repeaters 0.0
        set hold 0.0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [string match TAPCELL* [$master getName]] \
                    || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
                continue
            }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                set cell_area [expr {[strip_microns [$master getWidth]] * [strip_microns [$master getHeight]]}]
                set cells [expr {$cells + $cell_area}]
                # repair and planned repeaters, and hold and chain input delay cells, by name
                set name [$inst getName]
                if {[regexp {^(load_slew|rebuffer|wire|split|upper_relay_|spine_pass_)[0-9]} $name]} {
                    set repeaters [expr {$repeaters + $cell_area}]
                } elseif {[regexp {^(hold|chain_delay_)[0-9]} $name]} {
                    set hold [expr {$hold + $cell_area}]
                }
            }
        }
        puts $fill [format "%-8s %12.1f %12.1f %7.1f%% %16.1f %12.1f" $band $area $cells \
            [expr {100 * $cells / $area}] $repeaters $hold]
        set total_area [expr {$total_area + $area}]
        set total_cells [expr {$total_cells + $cells}]
        set total_repeaters [expr {$total_repeaters + $repeaters}]
        set total_hold [expr {$total_hold + $hold}]
    }
    puts $fill [format "%-8s %12.1f %12.1f %7.1f%% %16.1f %12.1f" all $total_area $total_cells \
        [expr {100 * $total_cells / $total_area}] $total_repeaters $total_hold]
    close $fill
}

proc strip_microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# on its own, for any stage of the top
if {[info exists ::env(STRIP_FILL_STAGE)]} {
    read_db $::env(RESULTS)/$::env(STRIP_FILL_STAGE).odb
    write_strip_fill [ord::get_db_block] $::env(STRIP_FILL_REPORT)
}
