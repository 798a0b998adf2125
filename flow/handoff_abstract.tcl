# outline
# SIZE in a LEF is a rectangle. The parts of that rectangle outside the die
# are found as the cells of the grid through the die's corners whose centres
# lie outside its polygon (none for a rectangular die).
set points [[$block getDieAreaPolygon] getPoints]
if {[lindex $points 0] eq [lindex $points end]} {
    set points [lrange $points 0 end-1]
}
proc inside {points x y} {
    set count 0
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $first x1 y1
        lassign $second x2 y2
        if {$x1 == $x2 && ($y1 > $y) != ($y2 > $y) && $x < $x1} {
            incr count
        }
    }
    expr {$count % 2}
}
set xs [lsort -integer -unique [lmap point $points { lindex $point 0 }]]
set ys [lsort -integer -unique [lmap point $points { lindex $point 1 }]]
set outside {}
foreach x1 [lrange $xs 0 end-1] x2 [lrange $xs 1 end] {
    foreach y1 [lrange $ys 0 end-1] y2 [lrange $ys 1 end] {
        if {![inside $points [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]} {
            lappend outside [list $x1 $y1 $x2 $y2]
        }
    }
}
proc overlap {box cells} {
    lassign $box x1 y1 x2 y2
    foreach cell $cells {
        lassign $cell left bottom right top
        if {min($x2, $right) > max($x1, $left) && min($y2, $top) > max($y1, $bottom)} {
            return 1
        }
    }
    return 0
}
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# database
# Obstructions are cut back to the die below, which is right only if no
# instance, pin, wire or strap of the block lies outside it.
set faults {}
set checked 0
if {[llength $outside]} {
    foreach inst [$block getInsts] {
        if {[overlap [corners [$inst getBBox]] $outside]} {
            lappend faults "instance [$inst getName]"
        }
    }
    foreach port [$block getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[overlap [corners $box] $outside]} {
                    lappend faults "pin [$port getName]"
                }
            }
        }
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $iterator begin $wire
            while {[$iterator next $shape]} {
                incr checked
                if {[overlap [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $outside]} {
                    lappend faults "wire of [$net getName]"
                    break
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                incr checked
                if {[overlap [corners $box] $outside]} {
                    lappend faults "strap of [$net getName]"
                    break
                }
            }
        }
    }
}
if {[llength $faults]} {
    error "handoff: [llength $faults] objects of $::env(DESIGN) lie outside its die, first: [lindex $faults 0]"
}

# abstract
write_abstract_lef {*}$::env(ABSTRACT) $prefix.lef

# The abstract blocks the rest of the SIZE rectangle on every layer, as if
# it were part of the block, and reaches a little past the die where the
# supply straps do. Each obstruction is cut back to the die, so that the
# block that owns the notch may use it. A pin in the notch is a fault.
set scale [$block getDbUnitsPerMicron]
set left [lindex $xs 0]
set right [lindex $xs end]
set bottom [lindex $ys 0]
set top [lindex $ys end]
set margin [expr {$right - $left + $top - $bottom}]
set frame [list [list [expr {$left - $margin}] [expr {$bottom - $margin}] $left [expr {$top + $margin}]] \
    [list $right [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
    [list $left [expr {$bottom - $margin}] $right $bottom] [list $left $top $right [expr {$top + $margin}]]]
proc subtract {box cell} {
    lassign $box x1 y1 x2 y2
    lassign $cell left bottom right top
    if {![overlap $box [list $cell]]} {
        return [list $box]
    }
    set pieces {}
    if {$x1 < $left} {
        lappend pieces [list $x1 $y1 $left $y2]
    }
    if {$right < $x2} {
        lappend pieces [list $right $y1 $x2 $y2]
    }
    set low [expr {max($x1, $left)}]
    set high [expr {min($x2, $right)}]
    if {$y1 < $bottom} {
        lappend pieces [list $low $y1 $high $bottom]
    }
    if {$top < $y2} {
        lappend pieces [list $low $top $high $y2]
    }
    return $pieces
}

set file [open $prefix.lef]
set lines [split [read $file] \n]
close $file
set section ""
set written {}
set shapes 0
set cut 0
foreach line $lines {
    if {[regexp {^\s*(PIN|OBS)\M} $line -> section]} {
        lappend written $line
        continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        if {[regexp {^\s*(RECT|POLYGON)\M} $line]} {
            error "handoff: shape not read in $prefix.lef: $line"
        }
        lappend written $line
        continue
    }
    set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
    incr shapes
    if {![overlap $box [concat $outside $frame]]} {
        lappend written $line
        continue
    }
    if {$section ne "OBS"} {
        if {![overlap $box $outside]} {
            lappend written $line
            continue
        }
        error "handoff: a pin shape of $prefix.lef lies outside the die: [string trim $line]"
    }
    set pieces [list $box]
    foreach cell [concat $outside $frame] {
        set pieces [concat {*}[lmap piece $pieces { subtract $piece $cell }]]
    }
    foreach piece $pieces {
        lappend written "${indent}RECT [join [lmap value $piece { expr {double($value) / $scale} }]] ;"
    }
    incr cut
}
if {!$shapes} {
    error "handoff: no shapes read from $prefix.lef"
}

# The kit's technology LEF has no OVERLAP layer to draw the outline with, so
# the die's corners go into a comment beside SIZE.
set corners [join [lmap point $points {
    format "(%s, %s)" {*}[lmap value $point { expr {double($value) / $scale} }]
}] ", "]
set lef [join $written \n]
if {[llength $outside]} {
    set outline "  # outline: the die is the polygon $corners, and the rest of SIZE is no part of it"
    if {![regsub -line {^(\s*SIZE .*;)$} $lef "\\1\n$outline" lef]} {
        error "handoff: no SIZE line in $prefix.lef"
    }
}
set file [open $prefix.lef w]
puts -nonewline $file $lef
close $file
puts "handoff: $checked wire and strap shapes, none outside the die"
puts "handoff: abstract has $shapes shapes, of which $cut obstructions were cut back to the die"
puts "handoff: outline $corners"
