# Cells on a path from a candidate register to a candidate register, found
# through the timer. Registers, clock gates and taps are left out.
proc loop_cells {prefix} {
    set inputs [get_pins -of_objects [loop_registers $prefix] -filter "name == D"]
    set ahead [loop_fanout $prefix]
    set found {}
    foreach cell [get_fanin -to $inputs -only_cells -trace_arcs timing] {
        set name [get_full_name $cell]
        if {![dict exists $ahead $name]} {
            continue
        }
        if {[regexp {^(SDF|DFF|ICG|TAP)} [get_property $cell ref_name]]} {
            continue
        }
        lappend found $cell
    }
    return $found
}

# threshold voltage plan
# The loop cells take the SLVT twin of their LVT or RVT cell, and any SLVT
# cell off the loop goes back to LVT. The twins share one footprint, so the
# placement stays legal.
proc apply_loop_vt {prefix} {
    set loop {}
    set to_slvt 0
    foreach cell [loop_cells $prefix] {
        dict set loop [get_full_name $cell] 1
        set master [get_property $cell ref_name]
        if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL twin]} {
            replace_cell $cell $twin
            incr to_slvt
        }
    }
    set to_lvt 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[dict exists $loop [get_full_name $cell]]} {
            continue
        }
        if {[regsub {_ASAP7_75t_SL$} $master _ASAP7_75t_L twin]} {
            replace_cell $cell $twin
            incr to_lvt
        }
    }
    puts "loop vt: [dict size $loop] loop cells, $to_slvt made SLVT, $to_lvt made LVT"
}

# threshold voltage shares
proc vt_counts {} {
    set counts [dict create SLVT 0 LVT 0 RVT 0]
    set total 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} {
            dict incr counts [dict get {SL SLVT L LVT R RVT} $flavor]
        }
    }
    dict set counts total $total
    return $counts
}
