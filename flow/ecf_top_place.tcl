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
# Every stream register is set right under the pin that it serves, in the
# rows that the floorplan gave each stream, so that neighbouring bits and
# their drivers fit side by side. They are held there while the rest is
# placed, and kept there once legal. The pin registers take the bottom rows
# of the south strip, over the crystal pins. The pipeline stage of a
# south-east tile sits in the south strip above them, that of an upper tile
# in the top rows of the spine, under the tile pin it drives. The north-west
# streams are staged in the spine under the east column of their pin
# registers, so that they climb straight up from them and run west only after
# the stage. Staged under their own tiles, their bundles ran west through the
# south strip and climbed in the channel along the notch, which overflowed,
# because that route is no longer than the climb over the tiles. Left free,
# the placer drags registers along the strips toward their far ends, and the
# strips' few horizontal tracks overflow.
set block [ord::get_db_block]
set stream_rows [[odb::dbIntProperty_find $block stream_rows] getValue]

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
# gates, forward from an input port and backward from a tile input. The
# search goes level by level, because a pin may also feed deeper logic.
proc register_behind {net forward} {
    set nets [list $net]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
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
                        lappend next [$other getNet]
                    }
                }
            }
        }
        if {![llength $next]} {
            break
        }
        set nets $next
    }
    return ""
}

set held {}
proc hold_under {pins rows first {depth 0}} {
    upvar held held stream_rows stream_rows
    if {$depth == 0} {
        set depth $stream_rows
    }
    set order 0
    foreach pin [lsort -integer -index 0 $pins] {
        lassign $pin x inst
        set row [lindex $rows [expr {$first + $order % $depth}]]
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
    hold_under [dict get $stream_pins $slot] $south_rows [expr {$stream_rows * ([dict get $stacked south$column] - 1)}]
}

# pipeline stages
foreach slot [lsort -integer [dict keys $stream_pins]] {
    set tile [$block findInst "tile\\\[$slot\\\].u_tile"]
    set under [expr {$slot >= 8 ? [$block findInst "tile\\\[[expr {4 + $slot % 2}]\\\].u_tile"] : $tile}]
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
    hold_under $pins [set ${band}_rows] [expr {$stream_rows * ([dict get $stacked $band$column] - 1)}]
}

# stream buffers
# The streams of slots 10 and 11 climb from their stage over the east tile of
# row 2 and run west along the channel under their own pins. Each wire gets a
# buffer at that corner, in the upper strip straight above its stage, and
# one in the strip under its pin, which the pin's edge rate needs. Without
# the corner buffer the router took the spine as often as the channel,
# because both routes are equally long. The corner buffer drives 180 um, and
# as a BUFx4 repair set a buffer beside nearly every one of them, which
# crowded the strip where both bundles pass the west end of column 2.
set upper_rows [strip_rows upper -increasing]
set relays {}
proc relay {net iterm master} {
    upvar block block relays relays
    set index [llength $relays]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "upper_relay_$index"]
    set far [odb::dbNet_create $block "upper_relay_${index}_net"]
    $iterm disconnect
    $iterm connect $far
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far
    lappend relays $buffer
    return $buffer
}
foreach slot [lsort -integer [dict keys $stream_pins]] {
    set tile [$block findInst "tile\\\[$slot\\\].u_tile"]
    if {$slot < 8 || [lindex [$tile getLocation] 1] < [[[lindex $upper_rows 0] getBBox] yMax]} {
        continue
    }
    set under [$block findInst "tile\\\[[expr {4 + $slot % 2}]\\\].u_tile"]
    set shift [expr {[lindex [$under getLocation] 0] - [lindex [$tile getLocation] 0]}]
    set corners {}
    set unders {}
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {![string match in_* [[$iterm getMTerm] getName]] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
            continue
        }
        set x [box_middle [$iterm getBBox]]
        set under [relay $net $iterm $::env(REPEATER)]
        lappend unders [list $x $under]
        lappend corners [list [expr {$x + $shift}] [relay $net [$under findITerm A] BUFx6f_ASAP7_75t_R]]
    }
    hold_under $corners $upper_rows 0 [llength $upper_rows]
    hold_under $unders $upper_rows 0 [llength $upper_rows]
}
foreach buffer $relays {
    $buffer setDoNotTouch 1
}
puts "stream buffers: [llength $relays] in the upper strip"

# crossing registers
# The marker count runs from the valid and marker pins of all twelve streams
# into the majority and start registers, behind the pins' 330 ps budget.
# Left free, the start register went toward the twelve stream stages that it
# drives, and the count's last wire took up to 140 ps. Both are held in the
# first row above the stacked registers, midway between the two groups of
# marker pins. The start net leaves its register with the whole cycle.
set marker_x {}
foreach bterm [$block getBTerms] {
    if {[regexp {^xtal_(valid|bx0)\[} [$bterm getName]]} {
        lappend marker_x [box_middle [$bterm getBBox]]
    }
}
set marker_x [expr {([tcl::mathfunc::min {*}$marker_x] + [tcl::mathfunc::max {*}$marker_x]) / 2}]
set south_stacks [tcl::mathfunc::max {*}[lmap {key count} $stacked {expr {[string match south* $key] ? $count : 0}}]]
set crossing_row [lindex $south_rows [expr {$stream_rows * $south_stacks}]]
set crossing_x $marker_x
foreach inst [$block getInsts] {
    if {[regexp {^u_crossing\.(start|majority)\$} [$inst getName]]} {
        set site [[$crossing_row getSite] getWidth]
        set origin [[$crossing_row getBBox] xMin]
        $inst setOrient [$crossing_row getOrient]
        $inst setLocation [expr {$origin + $site * round(($crossing_x - $origin) / double($site))}] \
            [[$crossing_row getBBox] yMin]
        $inst setPlacementStatus FIRM
        lappend held $inst
        set crossing_x [expr {$crossing_x + [[$inst getMaster] getWidth]}]
    }
}

# core reset root
# The synchronous core reset reaches registers in every band within one
# cycle, so its synchronizer, the test bypass behind it and the inverter that
# the bypass drives are held in the spine straight above the notch's east
# edge, where the south band, the spine and the west band are about equally
# far. Repair may buffer their nets but not move or rebuild them: placed
# freely, the bypass went to the far west end of the spine and the inverter
# into the south band.
proc driven_gates {inst} {
    set gates {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set gate [$load getInst]
            if {$gate ne $inst && ![$gate isBlock] && [$gate findITerm CLK] eq "NULL"} {
                lappend gates $gate
            }
        }
    }
    return $gates
}
set reset_root {}
foreach inst [$block getInsts] {
    if {[string match u_core_reset_sync.* [$inst getName]]} {
        lappend reset_root $inst
    }
}
# The synchronizer's flop has an inverted output only, so an inverter may
# stand between it and the bypass. The search goes on through an inverter
# with one load. Stopped at that inverter, it left the bypass and its
# inverter to the band vote, which put them at the west band's far end.
set bypass {}
set gates [concat {*}[lmap inst $reset_root {driven_gates $inst}]]
while {[llength $gates]} {
    set gates [lassign $gates gate]
    if {[lsearch -exact $bypass $gate] >= 0} {
        continue
    }
    lappend bypass $gate
    set loads [driven_gates $gate]
    if {[string match INV* [[$gate getMaster] getName]] && [llength $loads] == 1} {
        lappend gates {*}$loads
    }
}
set test_mode [$block findNet test_mode]
set found 0
foreach gate $bypass {
    foreach iterm [$gate getITerms] {
        if {[$iterm getNet] eq $test_mode} {
            set found 1
        }
    }
}
if {!$found} {
    error "place: no test bypass behind the core reset synchronizer"
}
set inverters {}
foreach gate $bypass {
    foreach load [driven_gates $gate] {
        if {[string match INV* [[$load getMaster] getName]] && [lsearch -exact $bypass $load] < 0} {
            lappend inverters $load
        }
    }
}
set reset_x [lindex [lsort -integer [lmap row $south_rows {[$row getBBox] xMin}]] 0]
set reset_row [lindex $spine_rows [expr {[llength $spine_rows] / 2}]]
foreach inst [concat $reset_root $bypass $inverters] {
    $inst setOrient [$reset_row getOrient]
    $inst setLocation $reset_x [[$reset_row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
    set reset_x [expr {$reset_x + [[$inst getMaster] getWidth]}]
}
foreach inst [concat $bypass $inverters] {
    $inst setDoNotTouch 1
}

# cluster output registers
# Each output register is held in the west strip row level with its pin, at
# the strip's west end, as the stream registers are held under theirs. Left
# free, the placer once spread the output and word registers over the whole
# strip, up to 80 um above the lanes' pins, and the repair buffers between
# them overflowed the west band beside tile 8.
set west_rows [strip_rows west -increasing]
set west_taken [dict create]
set west_edge [dict create]
set west_x [[[lindex $west_rows 0] getBBox] xMin]
foreach cell [$block getInsts] {
    set box [$cell getBBox]
    if {[$cell isFixed] && [$box xMin] <= $west_x && [$box xMax] > $west_x} {
        dict set west_edge [$box yMin] [$box xMax]
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^clu_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set inst [register_behind [$bterm getNet] 0]
    if {$inst eq ""} {
        error "place: no register behind [$bterm getName]"
    }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]
    set best ""
    foreach row $west_rows {
        set box [$row getBBox]
        if {[dict exists $west_taken [$box yMin]]} {
            continue
        }
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    set box [$best getBBox]
    dict set west_taken [$box yMin] 1
    set edge [expr {[dict exists $west_edge [$box yMin]] ? [dict get $west_edge [$box yMin]] : [$box xMin]}]
    set site [[$best getSite] getWidth]
    $inst setOrient [$best getOrient]
    $inst setLocation [expr {[$box xMin] + $site * int(ceil(($edge - [$box xMin]) / double($site)))}] [$box yMin]
    $inst setPlacementStatus FIRM
    lappend held $inst
}

# spare cells
source flow/spares.tcl
place_spares $::env(SPARE_CELLS) [top_spare_groups $::env(SPARE_GROUPS)]

# Placement goes by wire length alone. Timed placement adds buffers, which
# belong to no band region, while the regions close every row to them.
global_placement -density 0.70

# The band regions have done their work. Repair buffers join no region, and a
# region closes its rows to all other cells, so they are dropped here. Kept
# for the chain cells alone, the north strip's region pushed the repeaters of
# the north row's words to the spine, and placed slack fell by 500 ps. The
# stream registers were set without regard to the taps, so they are
# legalized with the rest and then fixed where they landed.
foreach region [$block getRegions] {
    foreach inst [$region getRegionInsts] {
        $region removeInst $inst
    }
    odb::dbRegion_destroy $region
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus FIRM
}

source flow/ecf_top_scan_stitch.tcl
source flow/scan_enable_tree.tcl
scan_enable_top_tree

# chain port buffers
# Every chain port gets a buffer in the north strip right under it. The port
# stays on its own net, so that the net keeps the port's name, and the
# buffer takes the inner side. An input's buffer drives the long climb to a
# tile of the lower rows, so it is the stronger one.
set north_rows [strip_rows north -increasing]
set north_row [lindex $north_rows [expr {[llength $north_rows] / 2}]]
set north_y [[$north_row getBBox] yMin]
set input_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![regexp {^scan_(in|out)\[} [$bterm getName]] || $net eq "NULL"} {
        continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set buffer [odb::dbInst_create $block [expr {$input ? $input_master : $output_master}] "chain_port_$port_buffers"]
    set inner [odb::dbNet_create $block "chain_port_${port_buffers}_net"]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect [expr {$input ? $net : $inner}]
    [$buffer findITerm Y] connect [expr {$input ? $inner : $net}]
    set box [$bterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] $north_y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr port_buffers
}
puts "chain ports: $port_buffers buffers in the north strip"

# tile chain nets
# A tile's chain pins meet their port buffers only over other tiles, where
# no buffer can stand. Repair put such a net's buffers in the nearest strip,
# for a tile of row 0 the south strip below it, and for one of row 2 the west
# strip, and the wire went there and back. So each of these nets keeps its
# one driver, and one whose route crosses the spine's strip, from a tile of
# row 0 or 1, gets a buffer there. Hold repair in shift reaches them alone.
# The buffer stands in the spine's lowest row, below the stacked streams,
# which fill the middle of the strip under the east columns.
set spine_low [lindex [lsort -integer [lmap row $spine_rows {[$row getBBox] yMin}]] 0]
set spine_high [lindex [lsort -integer -decreasing [lmap row $spine_rows {[$row getBBox] yMax}]] 0]
set spine_y $spine_low
set pass_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set kept 0
set passed 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        continue
    }
    set tile_pin ""
    set far ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isBlock]} {
            set tile_pin $iterm
        } elseif {[string match chain_port_* [[$iterm getInst] getName]]} {
            set far $iterm
        }
    }
    if {$tile_pin eq "" || $far eq ""} {
        continue
    }
    set pin_box [$tile_pin getBBox]
    set low [expr {min([$pin_box yMin], $north_y)}]
    set high [expr {max([$pin_box yMax], $north_y)}]
    incr kept
    if {$spine_low > $low && $spine_high < $high} {
        set buffer [odb::dbInst_create $block $pass_master "spine_pass_$passed"]
        set half [odb::dbNet_create $block "spine_pass_${passed}_net"]
        $tile_pin disconnect
        $tile_pin connect $half
        if {[$tile_pin isOutputSignal]} {
            [$buffer findITerm A] connect $half
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $half
        }
        $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $spine_y
        $buffer setPlacementStatus PLACED
        $half setDoNotTouch 1
        incr passed
    }
    $net setDoNotTouch 1
}
puts "tile chain nets: $kept kept, $passed with a buffer in the spine"

# Repair resized and moved the chain buffers like its own, and one spine
# buffer ended in the south strip, 390 um from the port buffer that it
# drove, so they are kept as they are. Legalizing after the port buffers
# still moved two spine buffers of tile 1 into the south strip, and their
# climbs of 383 um reached the north strip at 0.55 ns, so once legalized
# they are also fixed in place.
set chain_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(chain_port|spine_pass)_[0-9]+$} [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend chain_buffers $inst
    }
}
detailed_placement
foreach inst $chain_buffers {
    $inst setPlacementStatus FIRM
}

# core reset by band
# Left to repair, the synchronized core reset reached registers beside its
# synchronizer over 700 um of buffer tree, through the other bands. Its net
# gets one buffer for each band's loads, at their centre, so that repair
# buffers each band on its own.
proc functional_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }
}
set reset_net [[[$block findInst "u_core_reset_sync.stage2\$_DFF_P_"] findITerm QN] getNet]
for {set depth 0} {$depth < 4 && [llength [functional_loads $reset_net]] == 1} {incr depth} {
    set through [[lindex [functional_loads $reset_net] 0] getInst]
    foreach iterm [$through getITerms] {
        if {[$iterm isOutputSignal]} {
            set reset_net [$iterm getNet]
        }
    }
}
set band_boxes {}
foreach band {south spine west} {
    set rows [strip_rows $band -increasing]
    lappend band_boxes $band [list [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]] \
        [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]] \
        [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]]
}
# start gate by band
# Synthesis shares one gate of start and reset among the twelve stream
# stages' start registers, and the start net then went from the south band
# to that gate and back up to the spine. Each band gets its own copy.
proc band_of_inst {inst} {
    upvar band_boxes band_boxes
    lassign [$inst getLocation] x y
    set nearest ""
    set best 0
    foreach {band box} $band_boxes {
        lassign $box x0 y0 x1 y1
        set gap [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$nearest eq "" || $gap < $best} {
            set nearest $band
            set best $gap
        }
    }
    return $nearest
}
set start_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^tile\\?\[[0-9]+\\?\]\.u_stream_pipe\.tile_start} [$inst getName]]} {
        set driver [[[$inst findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [lsearch -exact $start_gates [$driver getInst]] < 0} {
            lappend start_gates [$driver getInst]
        }
    }
}
foreach gate $start_gates {
    set output [lindex [lmap iterm [$gate getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set by_band [dict create]
    foreach iterm [functional_loads [$output getNet]] {
        dict lappend by_band [band_of_inst [$iterm getInst]] $iterm
    }
    set copies 0
    foreach band [lrange [dict keys $by_band] 1 end] {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$band"]
        foreach iterm [$gate getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] eq "SIGNAL"} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set net [odb::dbNet_create $block "[$gate getName]_${band}_net"]
        [$copy findITerm [[$output getMTerm] getName]] connect $net
        set loads [dict get $by_band $band]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[[[lindex $loads 0] getInst] getLocation]
        $copy setPlacementStatus PLACED
        incr copies
    }
    puts "start gate [$gate getName]: $copies copies"
}

# reset gates by band
# The floorplan gives a gate the band of the cells around it that already
# have one. So the gate of the core reset and the crossing start ahead of the
# idle count went to the south band beside the start register, although all
# that it drives lies in the spine, and the reset climbed to it and back. A
# gate of the core reset whose loads all lie in one other band is moved to
# their centre.
set reset_nets [list $reset_net {*}[lmap inverter $inverters {[$inverter findITerm Y] getNet}]]
foreach net $reset_nets {
    foreach iterm [functional_loads $net] {
        set gate [$iterm getInst]
        if {[$gate isBlock] || [$gate findITerm CLK] ne "NULL" || [$gate isDoNotTouch]} {
            continue
        }
        set loads {}
        foreach output [$gate getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend loads {*}[lmap load [functional_loads [$output getNet]] {$load getInst}]
            }
        }
        if {![llength $loads] || [lsearch -exact [lmap load $loads {$load isBlock}] 1] >= 0} {
            continue
        }
        set bands [lsort -unique [lmap load $loads {band_of_inst $load}]]
        if {[llength $bands] != 1 || $bands eq [band_of_inst $gate]} {
            continue
        }
        set xs [lmap load $loads {lindex [$load getLocation] 0}]
        set ys [lmap load $loads {lindex [$load getLocation] 1}]
        $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        puts "reset gate [$gate getName]: moved to the $bands band"
    }
}
global_connect

# The held bypass gates keep their own connection.
set band_loads [dict create]
foreach iterm [functional_loads $reset_net] {
    if {![[$iterm getInst] isDoNotTouch]} {
        dict lappend band_loads [band_of_inst [$iterm getInst]] $iterm
    }
}
set dbu [$block getDbUnitsPerMicron]
dict for {band iterms} $band_loads {
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set centre [list [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}] \
        [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]]
    set pins [get_pins [lmap iterm $iterms {
        string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $pins -location $centre \
        -buffer_name core_reset_$band -net_name core_reset_$band
    puts "core reset: [llength $iterms] loads in the $band band"
}
detailed_placement

# port buffers
# Every functional port gets a buffer beside it. The chain ports have theirs
# in the north strip already.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
detailed_placement

# repair
# The strips are sized for the stacked streams and the spine's tracks rather
# than for cell area, so area is cheap here and repair may spend it on slack.
# A second pass of setup repair on the legalized placement takes up what the
# first left on the long climbs.
estimate_parasitics -placement
set_opt_config -area_per_period 20
# scan_en and test_mode are under case analysis in both modes, and repair
# leaves such nets alone unless told: scan_en then reached the scan flops
# with edges of up to 376 ps. Even so, extracted wires left it 18 ps over the
# limit, so repair keeps 10% of each slew limit in hand.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -case_ports -slew_margin 10
repair_timing -setup
detailed_placement
estimate_parasitics -placement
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
report_failing_paths -format tsv -max_count 200 -file $results/4_place_routed_failing.tsv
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
