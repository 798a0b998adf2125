# Spreads pins evenly over one stretch of the south or north edge, on the M5
# tracks, in the order given.
proc place_edge_pins {names edge x_low x_high} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set track 0.048
    set offset 0.012
    set length 0.192
    set count [llength $names]
    set step [expr {max(1, int(($x_high - $x_low) / $track / $count))}]
    set first [expr {ceil(($x_low - $offset) / $track) + $step / 2}]
    if {$edge eq "south"} {
        set y [expr {[$die yMin] / double($dbu) + $length / 2}]
    } else {
        set y [expr {[$die yMax] / double($dbu) - $length / 2}]
    }
    set index 0
    foreach name $names {
        set x [expr {$offset + ($first + $index * $step) * $track}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $length] \
            -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus_bits {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    lsort -dictionary $names
}
