# Candidate registers of the seed finder, under a tile instance path that is
# empty in the tile itself and such as {tile[3].u_tile/} at the top.
proc loop_registers {prefix} {
    set registers [get_cells "${prefix}u_seed.candidate\[*"]
    if {![llength $registers]} {
        error "loop: no candidate registers under '$prefix'"
    }
    return $registers
}

# Names of the cells that the candidate registers reach, as dictionary keys.
proc loop_fanout {prefix} {
    set outputs [get_pins -of_objects [loop_registers $prefix] -filter "direction == output"]
    set names {}
    foreach cell [get_fanout -from $outputs -only_cells -trace_arcs timing] {
        dict set names [get_full_name $cell] 1
    }
    return $names
}

# Worst setup path of the elimination loop, candidate to candidate.
proc loop_path {prefix} {
    set registers [loop_registers $prefix]
    set ends [get_pins -of_objects $registers -filter "name == D"]
    set paths [find_timing_paths -from $registers -to $ends -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "loop: no timed path between the candidates under '$prefix'"
    }
    lindex $paths 0
}

proc loop_slack {prefix} {
    get_property [loop_path $prefix] slack
}

# One line for each tile instance, or for the tile alone.
proc loop_report {{prefixes {""}} {file ""}} {
    set lines {}
    foreach prefix $prefixes {
        set path [loop_path $prefix]
        set label [expr {$prefix eq "" ? "tile" : [string trimright $prefix /]}]
        lappend lines [format "%s loop slack %.1f ps, %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    if {$file ne ""} {
        set channel [open $file w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [join $lines \n]
}

# Output pins of the OR trees, the cells between the candidates and the step
# maxima (seed_et[1:0]) that the pick does not share, so that a path through
# them is an elimination step and not a pick.
proc or_tree_pins {prefix} {
    set maxima [get_pins "${prefix}u_seed.seed_et\[0\]*/D ${prefix}u_seed.seed_et\[1\]*/D"]
    set masks [get_pins -of_objects [get_cells "${prefix}u_pick.mask\[*"] -filter "name == D"]
    set ahead [loop_fanout $prefix]
    set pick {}
    foreach cell [get_fanin -to $masks -only_cells -trace_arcs timing] {
        dict set pick [get_full_name $cell] 1
    }
    set pins {}
    foreach cell [get_fanin -to $maxima -only_cells -trace_arcs timing] {
        set name [get_full_name $cell]
        if {[dict exists $ahead $name] && ![dict exists $pick $name]
                && ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
            lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
    }
    return $pins
}
