foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/2_2_pins.odb

set block [ord::get_db_block]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# slot pitch and strips, from the placed tiles and the strip rows
set tile_origin {}
foreach slot {0 1 2} {
    set inst [$block findInst "tile\\\[$slot\\\].u_tile"]
    lappend tile_origin [lmap value [$inst getLocation] {microns $value}]
}
set slot_pitch_x [expr {[lindex $tile_origin 1 0] - [lindex $tile_origin 0 0]}]
set slot_pitch_y [expr {[lindex $tile_origin 2 1] - [lindex $tile_origin 0 1]}]
set tile_master [[$block findInst "tile\\\[0\\\].u_tile"] getMaster]

source flow/strips.tcl
dict for {band box} [strip_boxes] {
    set strip($band) [lmap value $box {microns $value}]
}

# mesh
# M8 and M9 repeat eight times over a slot, so every tile sees the same
# straps and its M7 landings fall in the same places.
set mesh_width 1.6
set mesh_x [expr {$slot_pitch_x / 8}]
set mesh_y [expr {$slot_pitch_y / 8}]
set mesh_spacing_x [expr {$mesh_x / 2 - $mesh_width}]
set mesh_spacing_y [expr {$mesh_y / 2 - $mesh_width}]
set mesh_offset_x [expr {fmod([lindex $tile_origin 0 0], $mesh_x) + $mesh_x / 8}]
set mesh_offset_y [expr {fmod([lindex $tile_origin 0 1], $mesh_y) + $mesh_y / 8}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# band straps
# M5 pairs every 5.4 um tie the rails to one M6 pair along the middle of each
# horizontal strip. Straps that meet no rail are trimmed away, so only the
# strips keep them. The west strip is too narrow for that pitch and gets one
# M3 pair, tied to the rails and stacked up to every M8 strap above it,
# because M5 there would also reach the M8 straps over the channels and stay
# in them. The pair runs along the strip's east edge, over the endcaps. Down
# the middle it cut every row into two pieces too short for a register, and
# legalizing then moved the west band's registers into the spine.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
foreach band [array names strip] {
    if {$band eq "west"} {
        continue
    }
    set middle [expr {([lindex $strip($band) 1] + [lindex $strip($band) 3]) / 2}]
    add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $slot_pitch_y \
        -offset [expr {$middle - (2 * 0.288 + 0.096) / 2}] -number_of_straps 1
}
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.09 -pitch $slot_pitch_x \
    -offset [expr {[lindex $strip(west) 2] - 3 * 0.09}] -number_of_straps 1

# M7 pairs lie under the M9 pairs, where the tiles' landings lie too, and
# join the strips' M6 pairs to the M8 straps. A stack straight from M6 to M9
# left the M7 pad wider than the kit allows, and pdngen built none along the
# spine strip, whose cells then drew their supply over its rails from the west
# strip.
set landing_width 0.288
set landing_spacing [expr {$mesh_x / 2 - $landing_width}]
set landing_offset [expr {$mesh_offset_x + ($mesh_width - $landing_width) / 2}]
add_pdn_stripe -grid top -layer M7 -width $landing_width -spacing $landing_spacing \
    -pitch $mesh_x -offset $landing_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing_y -pitch $mesh_y \
    -offset $mesh_offset_y
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing_x -pitch $mesh_x \
    -offset $mesh_offset_x

# The mesh's last M8 straps lie over the tiles of the north row, out of reach
# of the north strip's M7 pairs, so one more M8 pair runs above the north
# channel, clear of the mesh and the die edge.
set tile_top 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set tile_top [expr {max($tile_top, [microns [[$inst getBBox] yMax]])}]
    }
}
set die_top [lindex $strip(north) 3]
set mesh_top $mesh_offset_y
while {$mesh_top + $mesh_y / 2 + $mesh_width < $die_top} {
    set mesh_top [expr {$mesh_top + $mesh_y / 2}]
}
set mesh_top [expr {$mesh_top + $mesh_width}]
set edge_pair_spacing 0.4
set edge_pair_low [expr {max($tile_top, $mesh_top) + 0.5}]
set edge_pair_width [expr {min($mesh_width, ($die_top - 0.1 - $edge_pair_low - $edge_pair_spacing) / 2)}]
set edge_pair_width [expr {0.004 * floor($edge_pair_width / 0.004)}]
add_pdn_stripe -grid top -layer M8 -width $edge_pair_width -spacing $edge_pair_spacing -pitch $slot_pitch_y \
    -offset $edge_pair_low -number_of_straps 1

# The V6 cuts are spread to 0.34 by 0.08 um, because the generated arrays
# stand 34 nm apart where the kit asks for 45. The stacks from the west
# strip's M3 pair keep one cut a layer, so that their M4 to M7 pads stay
# within the kit's widest shape of each layer; with two, their V6 cuts stood
# 66 nm apart on centre, again too close. Where an M7 pair lies over the
# west strip, pdngen builds no stack from the M3 strap beneath it, and that
# rail's cells drew their supply from the spine over 100 um of M3 (28% drop
# on VSS). The M5 pairs that cross the west strip's rails are stacked up to
# the M8 straps the same way.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M3 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M5 M8} -max_rows 1 -max_columns 1
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile landings
# M7 straps over each tile join its M6 supply pins to the M8 straps above,
# in the places of the M7 pairs outside.
define_pdn_grid -macro -name tiles -cells [list [$tile_master getName]] -voltage_domains CORE
add_pdn_stripe -grid tiles -layer M7 -width $landing_width -spacing $landing_spacing \
    -pitch $mesh_x -offset [expr {$mesh_x / 8 + ($mesh_width - $landing_width) / 2}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid tiles -layers {M7 M8}

pdngen

# M5 straps in the channels
# pdngen runs an M5 pair on from its strip's rails to the next M8 strap, and
# where that strap lies over a tile's edge, the pair ends in a via stack
# about 0.1 um from the tile's pins. In run ecf_top_strips_9 the north
# strip's pairs so ended 0.096 um above the pins of row 3, and the router
# left 12 shorts on M6 at those pins, where no wire could leave them. Every
# M5 strap is cut back to the strips, and the via stacks that it left
# outside them are removed.
proc inside_box {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
set strip_boxes [dict values [strip_boxes]]
proc in_strip {x y} {
    foreach box $::strip_boxes {
        if {[inside_box $box $x $y]} {
            return 1
        }
    }
    return 0
}
set cut_straps 0
set cut_stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        set stack_points {}
        set straps {}
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                if {[[$via getBottomLayer] getName] eq "M5"} {
                    set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                    set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                    if {![in_strip $x $y]} {
                        lappend stack_points [list $x $y]
                    }
                }
            } elseif {[[$sbox getTechLayer] getName] eq "M5" && [$sbox getWireShapeType] eq "STRIPE"} {
                lappend straps $sbox
            }
        }
        # straps: keep the part of each inside the strips that it crosses
        foreach sbox $straps {
            set x0 [$sbox xMin]
            set x1 [$sbox xMax]
            set y0 [$sbox yMin]
            set y1 [$sbox yMax]
            set x [expr {($x0 + $x1) / 2}]
            set pieces {}
            foreach box $::strip_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x < $bx0 || $x > $bx1} {
                    continue
                }
                set low [expr {max($y0, $by0)}]
                set high [expr {min($y1, $by1)}]
                if {$high > $low} {
                    lappend pieces [list $low $high]
                }
            }
            if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $y0 $y1]} {
                continue
            }
            set layer [$sbox getTechLayer]
            set shape [$sbox getWireShapeType]
            odb::dbSBox_destroy $sbox
            foreach piece $pieces {
                lassign $piece low high
                odb::dbSBox_create $swire $layer $x0 $low $x1 $high $shape
            }
            incr cut_straps
        }
        # stacks: every via and fill pad at a point where an M5 via stood
        # outside the strips
        if {[llength $stack_points]} {
            foreach sbox [$swire getWires] {
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
                    continue
                }
                foreach point $stack_points {
                    lassign $point px py
                    if {abs($x - $px) <= 60 && abs($y - $py) <= 200} {
                        odb::dbSBox_destroy $sbox
                        incr cut_stacks
                        break
                    }
                }
            }
        }
    }
}
puts [format "M5 straps cut back to the strips: %d, via stack shapes removed outside them: %d" \
    $cut_straps $cut_stacks]

check_power_grid -net VDD
check_power_grid -net VSS

# report
set report [open $::env(RESULTS)/3_pdn.rpt w]
puts $report [format "mesh M8 %.3f um pitch, M9 %.3f um pitch, %.1f um wide" $mesh_y $mesh_x $mesh_width]
foreach name {VDD VSS} {
    set length [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0 M8 0 M9 0]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            set run [expr {max([$box getDX], [$box getDY])}]
            dict set length $layer [expr {[dict get $length $layer] + [microns $run]}]
        }
    }
    puts $report "$name [join [lmap {layer run} $length {format "%s %.0f um" $layer $run}] {, }]"
}
close $report

write_db $::env(RESULTS)/3_pdn.odb
write_def $::env(RESULTS)/3_pdn.def
