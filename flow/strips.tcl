# The top's strips are the bounding boxes of their rows, which are named
# after their band. Boxes are in database units, by band.
proc strip_boxes {} {
    set boxes {}
    foreach row [[ord::get_db_block] getRows] {
        if {![regexp {^(.+)_row_[0-9]+$} [$row getName] -> band]} {
            continue
        }
        set box [$row getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $boxes $band]} {
            lassign [dict get $boxes $band] x0 y0 x1 y1
            set edges [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        dict set boxes $band $edges
    }
    return $boxes
}

# The band whose strip is nearest to a point, and the gap to it along x and
# y (0 inside the strip).
proc nearest_strip {boxes x y} {
    set nearest ""
    dict for {band box} $boxes {
        lassign $box x0 y0 x1 y1
        set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$nearest eq "" || $gap < $best} {
            set nearest $band
            set best $gap
        }
    }
    list $nearest $best
}
