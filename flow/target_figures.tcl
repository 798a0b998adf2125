set level $::env(LEVEL)
set design $::env(DESIGN)
set results $::env(RESULTS)
set stage $::env(FIGURES_STAGE)
set figures $::env(FIGURES_BUILD)

read_db $results/$stage.odb
set block [ord::get_db_block]
set misses 0
set rows {}

# A miss whose key stands in signoff/pending is reported as open, not failed.
set pending {}
if {[file exists signoff/pending]} {
    set stream [open signoff/pending]
    set pending [regexp -all -inline -line {^[A-Za-z0-9_]+(?=\s)} [read $stream]]
    close $stream
}

proc verdict {key ok figure limit text} {
    global misses pending rows level
    set key figures_${level}_$key
    if {$ok} {
        set state pass
    } elseif {$key in $pending} {
        set state open
    } else {
        set state FAIL
        incr misses
    }
    lappend rows [format "%-5s %-34s %12s %10s  %s" $state $key $figure $limit $text]
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# threshold voltages
# Taps, fillers and decaps are not counted. A tile instance is a macro at the
# top, so the top's own share leaves it out, and the flat share counts every
# instance with the cells of the tile's own database.
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        error "figures: [$inst getName] is a $name, of no known threshold voltage"
    }
    incr cells
    if {$flavor eq "SL"} {
        incr slvt
    }
}
if {!$cells} {
    error "figures: $design has no cells in $stage"
}
set limit $::env(SLVT_LIMIT)
set share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$share <= $limit}] [format "%.1f%%" $share] "$limit%" \
    "SLVT cells of $design, $slvt of $cells"

if {$level eq "tile"} {
    set stream [open $figures/tile_cells.txt w]
    puts $stream "$cells $slvt"
    close $stream
} else {
    set stream [open $figures/tile_cells.txt]
    lassign [read $stream] tile_cells tile_slvt
    close $stream
    set tiles 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(TILE)} {
            incr tiles
        }
    }
    set flat_cells [expr {$cells + $tiles * $tile_cells}]
    set flat_slvt [expr {$slvt + $tiles * $tile_slvt}]
    set share [expr {100.0 * $flat_slvt / $flat_cells}]
    verdict flat_slvt_share [expr {$share <= $limit}] [format "%.1f%%" $share] "$limit%" \
        "SLVT cells of $design with $tiles instances of $::env(TILE), $flat_slvt of $flat_cells"
}

# clock skew
# From the clock reports of the same folder, at each corner the worst of the
# two modes, over the registers of the level itself.
set limit $::env(MAX_SKEW)
foreach corner {slow fast} {
    set skew ""
    set insertion ""
    set combined ""
    foreach mode {func shift} {
        set file $results/clock_report_${corner}_$mode.rpt
        if {![file exists $file]} {
            error "figures: $file is missing"
        }
        set stream [open $file]
        set text [read $stream]
        close $stream
        regexp {^clock report of \S+, (\S+) in} $text -> clock_stage
        if {$clock_stage ne $stage} {
            error "figures: $file is of $clock_stage, not $stage"
        }
        set section [string first "clock clk, registers of $design" $text]
        if {$section < 0 || ![regexp -start $section -line \
                {^overall\s+\d+\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $text -> low mean high spread]} {
            error "figures: $file has no overall line for clk"
        }
        if {$skew eq "" || $spread > $skew} {
            set skew $spread
            set insertion [format "%.1f to %.1f ps, mean %.1f" $low $high $mean]
        }
        if {[regexp -line {^clock clk, registers of \S+ and of every tile: .* skew (\S+)$} $text -> both]} {
            set combined [expr {$combined eq "" ? $both : max($combined, $both)}]
        }
    }
    verdict clock_skew_$corner [expr {$skew <= $limit}] [format "%.1f ps" $skew] "$limit ps" \
        "clk at the registers of $design, $insertion"
    if {$combined ne ""} {
        lappend rows [format "%-5s %-34s %12s %10s  %s" note figures_${level}_clock_skew_${corner}_flat \
            [format "%.1f ps" $combined] "" "clk at the registers of $design and of every tile, not judged"]
    }
}

# plain channels
# Every tile is measured on each side to the nearest tile, strip or die
# edge that faces it. Strips are the bounding boxes of their rows, and the
# notch is outside the die.
if {$level eq "top"} {
    set tile_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set tile_boxes [string map {\\ ""} [$inst getName]] [$inst getBBox]
        }
    }
    set obstacles {}
    dict for {name box} $tile_boxes {
        lappend obstacles [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    source flow/strips.tcl
    set strips [strip_boxes]
    dict for {band edges} $strips {
        lappend obstacles [list "$band strip" {*}$edges]
    }
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
            lappend obstacles [list notch [$die xMin] [$die yMin] $x $y]
        }
    }
    set big 1000000000
    lappend obstacles [list "west edge" -$big -$big [$die xMin] $big] \
        [list "east edge" [$die xMax] -$big $big $big] \
        [list "south edge" -$big -$big $big [$die yMin]] \
        [list "north edge" -$big [$die yMax] $big $big]

    set widest 0.0
    set where ""
    set channels [open $figures/channels.rpt w]
    puts $channels [format "%-16s %-6s %-16s %10s" tile side facing "width (um)"]
    dict for {name box} $tile_boxes {
        foreach side {west east south north} {
            set gap ""
            set facing ""
            foreach obstacle $obstacles {
                lassign $obstacle other x0 y0 x1 y1
                if {$other eq $name} {
                    continue
                }
                if {$side in {west east}} {
                    set overlap [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
                    set distance [expr {$side eq "east" ? $x0 - [$box xMax] : [$box xMin] - $x1}]
                } else {
                    set overlap [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
                    set distance [expr {$side eq "north" ? $y0 - [$box yMax] : [$box yMin] - $y1}]
                }
                if {$overlap <= 0 || $distance < 0} {
                    continue
                }
                if {$gap eq "" || $distance < $gap} {
                    set gap $distance
                    set facing $other
                }
            }
            set width [microns $gap]
            puts $channels [format "%-16s %-6s %-16s %10.3f" $name $side $facing $width]
            if {$width > $widest} {
                set widest $width
                set where "$name $side to $facing"
            }
        }
    }
    close $channels
    set limit $::env(CHANNEL_LIMIT)
    verdict channel_width [expr {$widest <= $limit}] [format "%.3f um" $widest] "$limit um" \
        "widest plain channel, $where"
}

# strip fill
# The top's cells by the strip that holds each cell's middle, over the
# strip's area, taps and fillers left out as in the utilization target. It
# shows where the overall figure comes from; the target itself is judged by
# the floorplan check.
if {$level eq "top"} {
    source flow/strip_fill.tcl
    write_strip_fill $block $figures/strip_fill_top.rpt
}

set report [open $figures/figures_$level.rpt w]
puts $report [join $rows \n]
close $report
puts [join $rows \n]
if {$misses} {
    error "figures: $misses targets of $design missed"
}
