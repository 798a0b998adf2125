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
