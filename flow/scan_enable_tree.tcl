source flow/strips.tcl

# Nodes are {x y iterm}, in database units, with iterm the pin to be driven.
# Every group holds exactly capacity nodes but one, which takes the rest. The
# cut runs across the longer side of the nodes' bounding box.
proc scan_enable_groups {nodes capacity} {
    set count [llength $nodes]
    set groups [expr {($count + $capacity - 1) / $capacity}]
    if {$groups <= 1} {
        return [list $nodes]
    }
    set xs [lmap node $nodes {lindex $node 0}]
    set ys [lmap node $nodes {lindex $node 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $nodes]
    set cut [expr {$groups / 2 * $capacity}]
    concat [scan_enable_groups [lrange $sorted 0 [expr {$cut - 1}]] $capacity] \
        [scan_enable_groups [lrange $sorted $cut end] $capacity]
}

# A buffer centred on (x, y) that drives the given nodes. Its input stays
# open until its own driver is built. Returns the buffer as a node.
proc scan_enable_buffer {name master x y nodes} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach node $nodes {
        set iterm [lindex $node 2]
        $iterm disconnect
        $iterm connect $net
    }
    set x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
    $buffer setLocation [expr {max($x, 0)}] $y
    $buffer setPlacementStatus PLACED
    list [expr {$x + [[$buffer getMaster] getWidth] / 2}] $y [$buffer findITerm A]
}

proc scan_enable_centre {nodes} {
    set count [llength $nodes]
    list [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 0}]] / double($count))}] \
        [expr {round([tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / double($count))}]
}

# Leaves of 32 pins, then branches of 8 until no more than room nodes are
# left for the driver above.
proc scan_enable_subtree {prefix nodes room} {
    set level 0
    set made 0
    set capacity 32
    set master BUFx6f_ASAP7_75t_R
    set name ${prefix}_leaf
    while {$level == 0 || [llength $nodes] > $room} {
        set next {}
        set index 0
        foreach group [scan_enable_groups $nodes $capacity] {
            lassign [scan_enable_centre $group] x y
            lappend next [scan_enable_buffer ${name}_$index $master $x [scan_enable_row_y $x $y] $group]
            incr index
        }
        incr made $index
        set nodes $next
        incr level
        set capacity 8
        set master BUFx8_ASAP7_75t_R
        set name ${prefix}_branch_$level
    }
    puts "scan enable tree: $prefix [llength $nodes] nodes on top, $made buffers, $level levels"
    return $nodes
}

# The lower edge of the row nearest to (x, y), where the legalizer will find
# a site for a buffer that is placed there.
proc scan_enable_row_y {x y {band ""}} {
    set best ""
    set gap 0
    foreach row [[ord::get_db_block] getRows] {
        if {$band ne "" && ![string match ${band}_row_* [$row getName]]} {
            continue
        }
        set box [$row getBBox]
        set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $gap} {
            set best [$box yMin]
            set gap $distance
        }
    }
    return $best
}

proc scan_enable_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend loads [list [$box xCenter] [$box yCenter] $iterm]
        }
    }
    return $loads
}

# Every load must have left the port's net, which keeps the root alone.
proc scan_enable_finish {port_net root} {
    [lindex $root 2] connect $port_net
    if {[llength [$port_net getITerms]] != 1} {
        error "scan enable tree: [llength [$port_net getITerms]] pins on the port's net"
    }
    $port_net setDoNotTouch 1
    global_connect
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_enable_* [$inst getName]]} {
            $inst setPlacementStatus FIRM
            $inst setDoNotTouch 1
            [[$inst findITerm Y] getNet] setDoNotTouch 1
        }
    }
}

# tile
# The root stands under the scan_en pin on the north edge.
proc scan_enable_tile_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set net [$port getNet]
    set loads [scan_enable_loads $net]
    set top [scan_enable_subtree scan_enable $loads 8]
    set box [$port getBBox]
    set x [$box xCenter]
    set root [scan_enable_buffer scan_enable_root BUFx12f_ASAP7_75t_R $x [scan_enable_row_y $x [$box yMin]] $top]
    scan_enable_finish $net $root
    puts "scan enable tree: [llength $loads] loads under the tile's root"
}

# top
# The trunk runs straight down from the port on the north edge, with a
# junction in the north, upper and spine strips and in the top row of the
# south strip, and a fifth junction at the west end of the north strip for
# the west band. Every band's loads go to the junction in its strip, and no
# junction drives more than 8 loads.
proc scan_enable_top_tree {} {
    set block [ord::get_db_block]
    set port [$block findBTerm scan_en]
    set net [$port getNet]
    set boxes [strip_boxes]
    set port_x [[$port getBBox] xCenter]

    # loads by band, tile pins by strip and column
    set bands [dict create]
    set tile_pins [dict create]
    set total 0
    foreach load [scan_enable_loads $net] {
        lassign $load x y iterm
        incr total
        if {[[$iterm getInst] isBlock]} {
            set strip ""
            foreach band {north upper spine} {
                lassign [dict get $boxes $band] x0 y0 x1 y1
                if {$y0 > $y && $x >= $x0 && $x <= $x1 && ($strip eq "" || $y0 < $strip_y)} {
                    set strip $band
                    set strip_y $y0
                }
            }
            if {$strip eq ""} {
                error "scan enable tree: no strip over [[$iterm getInst] getName]"
            }
            dict lappend tile_pins [list $strip $x] $load
            continue
        }
        dict lappend bands [lindex [nearest_strip $boxes $x $y] 0] $load
    }

    # tile drivers
    # One driver serves the tiles of a column that take the same strip, from
    # its lowest row. The tiles of rows 0 and 1 take the spine: their pins
    # are 99 and 10 um under it, where the south strip is 89 um under row 0
    # at the end of a 190 um run down the notch's edge.
    set drivers [dict create]
    dict for {key pins} $tile_pins {
        lassign $key strip x
        lassign [dict get $boxes $strip] x0 y0 x1 y1
        set names [join [lmap pin $pins {regsub -all {[^0-9]} [[[lindex $pin 2] getInst] getName] ""}] _]
        dict lappend drivers $strip [scan_enable_buffer scan_enable_tile_$names BUFx6f_ASAP7_75t_R $x \
            [scan_enable_row_y $x $y0 $strip] $pins]
    }

    # junctions, from the south end up
    set below {}
    foreach {strip place} {south top spine middle upper middle north middle} {
        lassign [dict get $boxes $strip] x0 y0 x1 y1
        set y [expr {$place eq "top" ? $y1 : ($y0 + $y1) / 2}]
        set x [expr {min(max($port_x, $x0), $x1)}]
        set nodes [concat $below [expr {[dict exists $drivers $strip] ? [dict get $drivers $strip] : {}}]]
        if {$strip eq "north"} {
            lassign [dict get $boxes west] west_x0 west_y0 west_x1 west_y1
            set west_x [expr {($west_x0 + $west_x1) / 2}]
            set west_top [scan_enable_subtree scan_enable_west [dict get $bands west] 8]
            lappend nodes [scan_enable_buffer scan_enable_west BUFx12f_ASAP7_75t_R $west_x \
                [scan_enable_row_y $west_x $y north] $west_top]
        }
        if {[dict exists $bands $strip]} {
            set room [expr {max(8 - [llength $nodes], 1)}]
            lappend nodes {*}[scan_enable_subtree scan_enable_$strip [dict get $bands $strip] $room]
        }
        set name [expr {$strip eq "north" ? "scan_enable_root" : "scan_enable_$strip"}]
        set below [list [scan_enable_buffer $name BUFx12f_ASAP7_75t_R $x [scan_enable_row_y $x $y $strip] $nodes]]
        puts "scan enable tree: junction $name drives [llength $nodes]"
    }
    scan_enable_finish $net [lindex $below 0]
    puts "scan enable tree: $total loads under the top's root"
}
