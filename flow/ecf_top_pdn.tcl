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

# north strap
# The north strip reaches only the mesh straps that lie over the north
# channel and inside the die. Each net that none of them gives a landing at
# least as tall as an M7 strap is wide gets one strap of mesh width, 2.04 um
# above the mesh's last strap. pdngen drops, without a message, an M8 strap
# that stands less than 2.0 um from a wide strap of the other net, and then
# fills the gap with a narrowed strap of its own. The strap must also stay
# 1.0 um, the kit's spacing of wide M8, inside the die edge.
set dbu [$block getDbUnitsPerMicron]
set die_top [microns [[$block getDieArea] yMax]]
set channel_low 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set channel_low [expr {max($channel_low, [microns [[$inst getBBox] yMax]])}]
    }
}

# pdngen rounds the mesh step to database units and starts with VSS
set strap_step [expr {round($mesh_y / 2 * $dbu) / double($dbu)}]
set mesh_top [expr {round($mesh_offset_y * $dbu) / double($dbu) + $mesh_width / 2}]
set mesh_last 0
while {$mesh_top + $strap_step <= $die_top} {
    set mesh_top [expr {$mesh_top + $strap_step}]
    incr mesh_last
}
set north_nets {VDD VSS}
set index $mesh_last
set top $mesh_top
while {$top > $channel_low} {
    if {$top - max($channel_low, $top - $mesh_width) >= $landing_width} {
        set north_nets [lsearch -all -inline -not -exact $north_nets [expr {$index % 2 ? "VDD" : "VSS"}]]
    }
    incr index -1
    set top [expr {$top - $strap_step}]
}
# The strap, its check and the floorplan's derivation assume exactly one
# missing net, so any other case stops the stage.
if {[llength $north_nets] != 1} {
    error [format "pdn: the mesh gives the north strip %s over the channel above %.3f um" \
        [expr {[llength $north_nets] ? "neither net" : "both nets"}] $channel_low]
}
set north_net [lindex $north_nets 0]
# Where the die edge comes closer, the strap narrows to what it leaves.
set north_low [expr {$mesh_top + 2.04}]
set north_width [expr {min($mesh_width, floor(($die_top - 1.0 - $north_low) * $dbu / 2) * 2 / double($dbu))}]
set north_high [expr {$north_low + $north_width}]
if {$north_width < $landing_width} {
    error [format "pdn: the north %s strap from %.3f um would be %.3f um wide, 1.0 um inside the die edge at %.3f um" \
        $north_net $north_low $north_width $die_top]
}
add_pdn_stripe -grid top -layer M8 -width $north_width -pitch $slot_pitch_y \
    -offset [expr {$north_low + $north_width / 2}] -number_of_straps 1 -nets $north_net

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

# grid check
# pdngen replaces or drops a strap without a message, so every M8 and M9
# strap but the north one must have the mesh width, the north strap must
# stand where it was placed, and each strip must reach M8 on both nets through M7-M8 vias
# outside the tiles. In a horizontal strip these lie on the M7 straps that
# carry an M6-M7 via in the strip, between the tiles below and above it,
# and in the west strip inside it.
set faults {}
set mesh_dbu [expr {round($mesh_width * $dbu)}]
set north_found 0
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc in_tile {x y} {
    foreach box $::tile_boxes {
        if {[inside_box $box $x $y]} {
            return 1
        }
    }
    return 0
}
set strip_vias [dict create]
foreach net_name {VDD VSS} {
    set m7_straps {}
    set cuts [dict create M6 {} M7 {}]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {[dict exists $cuts $bottom]} {
                    dict lappend cuts $bottom [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] \
                        [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
                }
                continue
            }
            if {[$sbox getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer eq "M7"} {
                lappend m7_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            } elseif {$layer in {M8 M9}} {
                set width [expr {$layer eq "M8" ? [$sbox getDY] : [$sbox getDX]}]
                set north_strap [expr {$layer eq "M8" && $net_name eq $north_net
                    && [$sbox yMin] == round($north_low * $dbu) && [$sbox yMax] == round($north_high * $dbu)}]
                if {$width != $mesh_dbu && !$north_strap} {
                    lappend faults [format "%s %s strap %.3f um wide at %.3f-%.3f um" $net_name $layer \
                        [microns $width] [microns [expr {$layer eq "M8" ? [$sbox yMin] : [$sbox xMin]}]] \
                        [microns [expr {$layer eq "M8" ? [$sbox yMax] : [$sbox xMax]}]]]
                }
                if {$north_strap} {
                    set north_found 1
                }
            }
        }
    }

    # M7-M8 vias by strip
    # The cuts on a vertical M7 strap share its centre line, so they are
    # looked up by x.
    set on_line [dict create M6 [dict create] M7 [dict create]]
    foreach layer {M6 M7} {
        foreach cut [dict get $cuts $layer] {
            lassign $cut x y
            if {$layer eq "M7" && [in_tile $x $y]} {
                continue
            }
            dict update on_line $layer line {
                dict lappend line $x $y
            }
        }
    }
    foreach band [lsort [array names strip]] {
        lassign [lmap value $strip($band) {expr {round($value * $dbu)}}] bx0 by0 bx1 by1
        set low [[$block getDieArea] yMin]
        set high [[$block getDieArea] yMax]
        foreach tile $tile_boxes {
            lassign $tile tx0 ty0 tx1 ty1
            if {$tx1 > $bx0 && $tx0 < $bx1} {
                if {$ty1 <= $by0} {
                    set low [expr {max($low, $ty1)}]
                } elseif {$ty0 >= $by1} {
                    set high [expr {min($high, $ty0)}]
                }
            }
        }
        set count 0
        if {$band eq "west"} {
            foreach cut [dict get $cuts M7] {
                if {[inside_box [list $bx0 $by0 $bx1 $by1] {*}$cut]} {
                    incr count
                }
            }
        } else {
            foreach strap $m7_straps {
                lassign $strap x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                if {$x < $bx0 || $x > $bx1 || ![dict exists $on_line M6 $x] || ![dict exists $on_line M7 $x]} {
                    continue
                }
                set served 0
                foreach y [dict get $on_line M6 $x] {
                    if {$y >= max($y0, $by0) && $y <= min($y1, $by1)} {
                        set served 1
                        break
                    }
                }
                if {!$served} {
                    continue
                }
                foreach y [dict get $on_line M7 $x] {
                    if {$y >= max($y0, $low) && $y <= min($y1, $high)} {
                        incr count
                    }
                }
            }
        }
        dict set strip_vias $band $net_name $count
        if {!$count} {
            lappend faults "$band strip has no M7-M8 via on $net_name"
        }
    }
}
if {!$north_found} {
    lappend faults [format "no M8 %s strap at %.3f-%.3f um above the north channel" \
        $north_net $north_low $north_high]
}
if {[llength $faults]} {
    error "pdn: grid check failed\n[join $faults \n]"
}

check_power_grid -net VDD
check_power_grid -net VSS

# report
set report [open $::env(RESULTS)/3_pdn.rpt w]
puts $report [format "mesh M8 %.3f um pitch, M9 %.3f um pitch, %.1f um wide" $mesh_y $mesh_x $mesh_width]
puts $report [format "north strap %s %.3f-%.3f um, %.3f um below the die edge" $north_net $north_low $north_high \
    [expr {$die_top - $north_high}]]
puts $report "M7-M8 vias by strip: [join [lmap band [dict keys $strip_vias] {
    format "%s VDD %d VSS %d" $band [dict get $strip_vias $band VDD] [dict get $strip_vias $band VSS]}] {, }]"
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
