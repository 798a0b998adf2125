foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# spare cells that the ECO took, and the buffers that it added
set report [open $::env(ECO_CELLS)]
set spares {}
set added {}
while {[gets $report line] >= 0} {
    lassign $line function name
    if {$function eq "free"} {
        continue
    }
    if {$function eq "drive"} {
        lappend added $name
    } else {
        lappend spares $name
    }
}
close $report
if {![llength $spares] || ![llength $added]} {
    error "eco image: no cells read from $::env(ECO_CELLS)"
}

# The wires are left out, so that the cells show.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
foreach name $spares {
    select -type Inst -name $name -highlight 0
}
foreach name $added {
    select -type Inst -name $name -highlight 1
}

# The picture spans the changed cells, with 10 um around them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap name [concat $spares $added] {[$block findInst $name] getBBox}]
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set area [lmap value [list $x0 $y0 $x1 $y1] sign {-1 -1 1 1} {expr {double($value) / $dbu + 10 * $sign}}]
save_image -area $area -width 1600 {*}$options $::env(IMAGE_FILE)
puts "eco image: [llength $spares] spare cells and [llength $added] added buffers highlighted"
