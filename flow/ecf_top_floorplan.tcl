foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl

source flow/scan_swap.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
set utilization $::env(UTILIZATION)
set growth $::env(BAND_GROWTH)

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value grid} {
    expr {$grid * ceil($value / $grid - 1e-9)}
}

# Strips take the whole number of rows nearest to their grown cells at the
# target utilization. Rounded up, the spine's 19.003 rows became 20 and the
# upper strip's 3.45 became 4, and the strips held 60.1% after routing in
# run ecf_top_skew_2c.
proc nearest_rows {value row} {
    expr {$row * max(1, round($value / $row))}
}

# tile abstract
set tile_master [$db findMaster $::env(TILE)]
if {$tile_master eq "NULL"} {
    error "floorplan: no abstract of $::env(TILE) was read"
}
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tiles {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tile_master} {
        lappend tiles [$inst getName]
    }
}
set tiles [lsort -dictionary $tiles]
set tile_count [llength $tiles]

# tile pins by bundle
# The scan pins run over the tiles to the north edge, so only the functional
# pins load the channels.
set stream_pins 0
set config_pins 0
set word_pins 0
foreach mterm [$tile_master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [string match scan_* [$mterm getName]]} {
        continue
    }
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
        incr stream_pins
    } elseif {[$box yMax] == [$tile_master getHeight]} {
        if {[$mterm getIoType] eq "OUTPUT"} {
            incr word_pins
        } else {
            incr config_pins
        }
    }
}

# routing capacity
# Tracks per micron across a channel, at the share that the router keeps after
# its layer adjustment of 0.25. In a strip, M2 and M3 serve the cells.
set route_share 0.75
set horizontal {}
set vertical {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![regexp {^M([2-7])$} [$layer getName] -> level]} {
        continue
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lappend horizontal [list $level [microns [$layer getPitchY]]]
    } else {
        lappend vertical [list $level [microns [$layer getPitchX]]]
    }
}
proc tracks_per_micron {layers lowest} {
    set sum 0.0
    foreach layer $layers {
        lassign $layer level pitch
        if {$level >= $lowest} {
            set sum [expr {$sum + 1.0 / $pitch}]
        }
    }
    return $sum
}
set channel_density [expr {$route_share * [tracks_per_micron $horizontal 2]}]
set strip_density [expr {$route_share * [tracks_per_micron $horizontal 4]}]
set vertical_channel_density [expr {$route_share * [tracks_per_micron $vertical 3]}]
set vertical_strip_density [expr {$route_share * [tracks_per_micron $vertical 5]}]

# grids
# Tiles sit on the common grid of the M5 and M7 tracks and the site, so their
# pins line up with the top's tracks. Rows are 0.27 um.
foreach library [$db getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
proc gcd {a b} {
    expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}
set x_grid_dbu [$site getWidth]
foreach layer $vertical {
    lassign $layer level pitch
    if {$level == 5 || $level == 7} {
        set pitch_dbu [expr {round($pitch * $dbu)}]
        set x_grid_dbu [expr {$x_grid_dbu * $pitch_dbu / [gcd $x_grid_dbu $pitch_dbu]}]
    }
}
set x_grid [microns $x_grid_dbu]

# band contents
# Registers are assigned by name, following the data flow. Every stream's pin
# registers and the crossing phase with its start register lie in the south
# band. The captured configuration with the run bit and its synchronizer, and
# the core reset synchronizer, lie in the spine, which meets the south band,
# the fabric side and the upper streams at about equal distances. The pipeline
# stage of a stream lies in the south band for the south-east tiles and in the
# spine for the upper ones. A tile's first word register lies in the spine for
# the tiles of rows 0 to 2, whose words climb down over their own tile to it,
# and in the west band for those of row 3, whose words run west along the
# north channel. Climbing down to the spine, the words of the east tiles of
# row 3 crossed the notch's corner with the spine's other bundles, where
# global routing overflowed in run ecf_top_strips_7.
# Run west to the west band along the channel between rows 2 and 3, where no
# repeater can stand, the words of slot 9 took up to 20 buffers legalized in
# other strips and missed setup by 20 to 130 ps. Every second word register
# lies beside the merge in the west band, so that the merge's select lines
# stay short. The merge and the fabric side lie in the west band.
proc register_band {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^tile\[([0-9]+)\]\.u_input_stage\.} $name]} {
        return south
    }
    if {[regexp {^tile\[([0-9]+)\]\.u_stream_pipe\.} $name -> slot]} {
        return [expr {$slot / 4 == 0 ? "south" : "spine"}]
    }
    if {[regexp {^tile\[([0-9]+)\]\.u_word_pipe0\.} $name -> slot]} {
        return [expr {$slot / 4 > 0 && $slot % 4 >= 2 ? "west" : "spine"}]
    }
    if {[regexp {^tile\[([0-9]+)\]\.u_word_pipe1\.} $name]} {
        return west
    }
    if {[regexp {^u_config\.} $name]} {
        return spine
    }
    if {[regexp {^u_crossing\.} $name]} {
        return south
    }
    if {[regexp {^u_core_reset_sync\.} $name]} {
        return spine
    }
    if {[regexp {^u_(merge|status_sync|ahb_regs)\.} $name]} {
        return west
    }
    return ""
}

set band_of [dict create]
set open_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set band [register_band [$inst getName]]
    if {$band ne ""} {
        dict set band_of [$inst getName] $band
    } else {
        lappend open_cells $inst
    }
}

# A gate joins the band of its nearest registers. Each pass counts votes only
# from the cells that earlier passes placed in bands. Nets of more than 8
# pins (clock, resets, scan enable, configuration and the crossing start)
# span several bands and say nothing of where a gate belongs. Counted, the
# start's loads in the spine drew half of the crossing logic there, and its
# path climbed between the south band and the spine three times. The first
# stage of a synchronizer takes its input from the other clock within a
# bound of its own, so it does not vote either. The cells that a gate drives
# count twice, so that a gate between two bands, such as a reset gate ahead
# of a pipeline register, lies with the register that it feeds.
set passes 0
while {[llength $open_cells] && $passes < 20} {
    set settled $band_of
    set still_open {}
    foreach inst $open_cells {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} {
                continue
            }
            set weight [expr {[$iterm isOutputSignal] ? 2 : 1}]
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {[regexp {sync.*stage1} $name]} {
                    continue
                }
                if {[dict exists $settled $name]} {
                    dict incr votes [dict get $settled $name] $weight
                }
            }
            foreach bterm [$net getBTerms] {
                if {[regexp {^xtal_} [$bterm getName]]} {
                    dict incr votes south
                } elseif {[regexp {^(clu_|ahb_)} [$bterm getName]]} {
                    dict incr votes west
                }
            }
        }
        if {[dict size $votes]} {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set band_of [$inst getName] $best
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
    incr passes
}

# A gate that meets only broadcast nets (the reset's own drivers) joins the
# band of the cell that drives it. By default it fell into the south band, and
# the reset climbed from its synchronizer to there and back.
set passes 0
while {[llength $open_cells] && $passes < 20} {
    set still_open {}
    foreach inst $open_cells {
        set band ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [dict exists $band_of [[$other getInst] getName]]} {
                    set band [dict get $band_of [[$other getInst] getName]]
                }
            }
        }
        if {$band ne ""} {
            dict set band_of [$inst getName] $band
        } else {
            lappend still_open $inst
        }
    }
    set open_cells $still_open
    incr passes
}

# Tie cells serve the tiles' static pins and are counted in the south band.
# The stream registers are counted apart as well, because they take rows of
# their own.
set band_area [dict create south 0.0 spine 0.0 west 0.0]
set stream_area [dict create south 0.0 spine 0.0 west 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set band [expr {[dict exists $band_of [$inst getName]] ? [dict get $band_of [$inst getName]] : "south"}]
    dict set band_area $band [expr {[dict get $band_area $band] + $area}]
    if {[regexp {^tile\\?\[[0-9]+\\?\]\.u_(input_stage|stream_pipe)\.} [$inst getName]]} {
        dict set stream_area $band [expr {[dict get $stream_area $band] + $area}]
    }
}
set cell_area [tcl::mathop::+ {*}[dict values $band_area]]

# channel widths
# A channel that only serves the pins on its two sides must let half of the
# pins of both tile edges jog along it at once. Channels with traffic along
# them are sized for the bundles that cross the boundary of the north-west
# quadrant.
set channel_limit 10.0
set edge_pins [expr {$stream_pins + $config_pins + $word_pins}]
set minimum_channel [snap_up [expr {$edge_pins / 2.0 / $channel_density}] $row_height]

proc slots_in {tiles low high} {
    set count 0
    foreach name $tiles {
        regexp {^tile\\?\[([0-9]+)} $name -> slot
        if {$slot >= $low && $slot <= $high} {
            incr count
        }
    }
    return $count
}
set east_tiles [slots_in $tiles 0 7]
set north_west_low [slots_in $tiles 8 9]
set north_west_high [slots_in $tiles 10 11]
set stream_bundle [expr {$stream_pins + $config_pins}]

proc channel_width {name demand capacity density} {
    upvar minimum_channel minimum channel_limit limit row_height row
    set width [snap_up [expr {max($minimum, ($demand - $capacity) / $density)}] $row]
    if {$width > $limit} {
        error [format "floorplan: the %s channel needs %.2f um for %d wires, over the %.1f um limit" \
            $name $width $demand $limit]
    }
    return $width
}

# vertical channels
# Tiles have no pins on their east and west edges and the vertical traffic
# runs over them on M7, so the channels between columns take the minimum.
set column_channel [expr {[snap_up [expr {$tile_width + $minimum_channel}] $x_grid] - $tile_width}]
set slot_pitch_x [expr {$tile_width + $column_channel}]

# The words of the tiles of row 3 leave along the north channel to the west
# band, beside the pins' jogs, and the north strip above it holds their
# repeaters. Those of row 2 climb down to the spine, where they join the bundle west of the notch's corner, so the
# spine's widest crossing, at that corner, does not grow. The streams of
# slots 10 and 11 climb from their stage over the east tiles of row 2 and
# run west along the channel between rows 2 and 3, straight under their own
# pins, so that channel takes their bundle beside the jogs into the pins.
set rows_channel_east $minimum_channel
set upper_demand [expr {$north_west_high * $stream_pins}]
set upper_channel [channel_width "row 2 to 3" $upper_demand [expr {-$minimum_channel * $channel_density}] \
    $channel_density]
set east_high [slots_in $tiles 6 7]
set north_demand [expr {($north_west_high + $east_high) * $word_pins}]
set north_channel [channel_width north $north_demand [expr {-$minimum_channel * $channel_density}] \
    $channel_density]

# Rows stop short of a tile edge, so that rails and cell pins stay clear of
# the tile's edge obstructions.
set halo [expr {2 * $row_height}]

# stacked stream registers
# Each stream's registers are set in rows of their own under the tile pins
# that they serve, each with the driver of its long wire beside it. Enough
# rows are given to a stream that these fill them to the target utilization.
set register_width 0
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL"} {
        set register_width [expr {max($register_width, [microns [[$inst getMaster] getWidth]])}]
    }
}
set repeater_master [$db findMaster $::env(REPEATER)]
set repeater_width [microns [$repeater_master getWidth]]
set repeater_area [expr {$repeater_width * $row_height}]
set stream_rows [expr {int(ceil($stream_pins * ($register_width + $repeater_width) \
    / ($tile_width * $utilization)))}]
odb::dbIntProperty_create $block stream_rows $stream_rows

# repeater allowance
# Repair buffers long wires every repeater pitch, and the buffers can stand
# only in the strips. A bundle takes one repeater a wire where it leaves its
# strip and one more every repeater pitch along its route, counted in the band
# that it runs along, and for a climb over the tiles in the band that drives
# it. A stream climbs from its pin register to its pipeline stage. The
# streams of slots 8 and 9 then run two slot pitches west along the spine,
# and those of slots 10 and 11 two slot pitches west along the upper strip,
# while their configuration still runs along the spine. A word runs from its
# tile's north edge to the spine or the west strip, and then to the merge at
# the west edge.
set repeater_pitch $::env(REPEATER_PITCH)
set slot_pitch_y [expr {$tile_height + $minimum_channel}]
set allowance [dict create south 0.0 spine 0.0 west 0.0 upper 0.0]
proc add_bundle {band wires length} {
    upvar allowance allowance repeater_pitch pitch repeater_area area
    dict set allowance $band [expr {[dict get $allowance $band] + $wires * (1 + $length / $pitch) * $area}]
}
foreach name $tiles {
    regexp {^tile\\?\[([0-9]+)} $name -> slot
    set quadrant [expr {$slot / 4}]
    set column [expr {($quadrant == 2 ? 0 : 2) + $slot % 2}]
    set row [expr {($quadrant == 0 ? 0 : 2) + ($slot % 4) / 2}]
    add_bundle south $stream_pins [expr {min($row, 2) * $slot_pitch_y}]
    if {$slot >= 8 && $row == 2} {
        add_bundle spine $stream_bundle [expr {2 * $slot_pitch_x}]
    } elseif {$slot >= 8} {
        add_bundle spine $config_pins [expr {$slot_pitch_y + 2 * $slot_pitch_x}]
        add_bundle upper $stream_pins [expr {2 * $slot_pitch_x}]
    }
    set across [expr {($column + 0.5) * $slot_pitch_x}]
    if {$row < 3} {
        add_bundle spine $word_pins [expr {abs($row - 1) * $slot_pitch_y + $across}]
    } else {
        add_bundle west $word_pins [expr {($row - 1) * $slot_pitch_y + $across}]
    }
}
set placed_area [dict create upper [dict get $allowance upper]]
foreach band {south spine west} {
    dict set placed_area $band [expr {[dict get $band_area $band] + [dict get $allowance $band]}]
}

# growth after repair
# Clock tree, hold cells and repair buffers grow each band's cells well past
# the synthesized cells and the repeater allowance, by a factor that differs
# from band to band. Each strip is sized for its cells after that growth.
proc grown_area {band planned} {
    upvar #0 growth growth utilization utilization
    expr {[dict get $growth $band] * $planned / $utilization}
}

# upper strip
# The streams of slots 10 and 11 run 270 um from their stage to their pins,
# which breaks the slew limit unbuffered. Their buffers stand in a strip
# above row 2, under the channel that the bundle runs along, across all four
# columns. Over the east columns alone, the buffers that repair added along
# the run went down to the spine, and the wires went there and back. Repair
# also buffers the words of the east tiles and the streams of slots 6 and 7
# there, so the strip grows well past its allowance. Like the north strip, it
# keeps at least three rows for its M6 supply pair. It takes only the whole
# rows that its grown cells fill to the target, because it holds buffers
# alone, which legalize at a higher fill: three rows held its cells at 78.7%
# in run ecf_top_route_39, and a fourth row was left at 54.5% in run
# ecf_top_route_40.
set upper_rows [expr {max(3, int(floor([grown_area upper [dict get $placed_area upper]] \
    / (4 * $slot_pitch_x) / $row_height)))}]
set upper_strip [expr {$upper_rows * $row_height}]

# west band
# The strip runs along the west edge from the spine's strip to the north
# edge, its channel beside it against the north-west tiles. The merge takes
# every tile's word, and the words run down the channel and the strip to reach
# it, those of the north-west tiles from their north edges. A row must hold two
# of the widest registers between its endcaps and the supply strap pair along
# the strip, or it cannot be legalized.
# The words get only half of the strip's upright tracks, as in the spine,
# because the strip's own cells, the merge's repair buffers and the pins of
# the west edge wire there too. Counted at the whole strip, the band left no
# spare track, and global routing overflowed in the strip beside the merge
# (118% at placement in run ecf_top_route_40).
set tap_width [microns [[$db findMaster TAPCELL_ASAP7_75t_L] getWidth]]
set strap_width 0.27
set west_share 0.5
set west_height [expr {2 * $halo + 2 * $tile_height + $upper_strip + $upper_channel + $north_channel}]
set west_area [grown_area west [dict get $placed_area west]]
set west_minimum [expr {2 * $register_width + 2 * $tap_width + $strap_width}]
set west_strip [snap_up [expr {max($west_area / $west_height, $west_minimum)}] $site_width]
set west_demand [expr {$tile_count * $word_pins}]
proc west_channel_need {strip} {
    upvar west_demand demand west_share share vertical_strip_density strip_density \
        vertical_channel_density channel_density
    expr {($demand - $share * $strip_density * $strip) / $channel_density}
}
set west_channel [channel_width west $west_demand [expr {$west_share * $vertical_strip_density * $west_strip}] \
    $vertical_channel_density]
set west_width [snap_up [expr {$west_strip + $west_channel}] $x_grid]

# spare cells
# The spare cells of every band get their area in the west strip and the
# spine. The west strip widens inside its band only as far as the channel
# beside it still takes the words on the tracks that the strip leaves, and
# the rest goes to the spine in whole rows.
source flow/spares.tcl
set spare_groups [tcl::mathop::+ {*}[lmap {band clock count step} $::env(SPARE_GROUPS) {set count}]]
set spare_area [expr {$spare_groups * [spare_group_area $::env(SPARE_CELLS)]}]
set spare_strip [snap_up [expr {$west_strip + $spare_area / $utilization / $west_height}] $site_width]
while {$spare_strip > $west_strip && [west_channel_need $spare_strip] > $west_width - $spare_strip} {
    set spare_strip [expr {$spare_strip - $site_width}]
}
set spare_rest [expr {$spare_area / $utilization - ($spare_strip - $west_strip) * $west_height}]
set west_strip $spare_strip
set west_channel [expr {$west_width - $west_strip}]

# The channel along the notch's east edge, and above it between columns 1
# and 2, carries what leaves the south band's west end for the spine
# (configuration, start, reset, lock and the top's scan chains) beside the
# tiles' own pins, so it is one step of the tile grid wider than the others.
set notch_channel [expr {$column_channel + $x_grid}]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_width + $column * $slot_pitch_x + ($column >= 2 ? $x_grid : 0)}]
}
set die_width [expr {[lindex $column_x 3] + $slot_pitch_x}]
set notch_width [expr {[lindex $column_x 2] - $notch_channel}]
set upper_x [lindex $column_x 0]
set upper_length [expr {$die_width - $upper_x}]

# strips with stacked streams
# Under each tile whose pins it serves, a strip holds the stream registers in
# rows of their own. Its other cells and repeaters fill those rows where no
# stream lies beneath them, and take further rows at the target utilization.
# It takes the rows nearest to its cells after growth, and never fewer than
# its stacked rows. Counting the stacked
# rows as full along the whole strip left the spine at 51% in run
# ecf_top_strips_7, because its streams lie under the east columns alone.
proc stacked_strip {band streams length stack_length} {
    upvar placed_area placed stream_area stream utilization utilization stream_rows rows row_height row
    set stack [expr {$streams * $rows * $row}]
    set rest [expr {[dict get $placed $band] - [dict get $stream $band]}]
    set rest [expr {max(0.0, $rest / $utilization - ($length - $stack_length) * $stack)}]
    set grown [expr {[grown_area $band [dict get $placed $band]] / $length}]
    expr {max($stack, [nearest_rows [expr {max($stack + $rest / $length, $grown)}] $row])}
}

# south band
# Under each south-row tile lie the pin registers of its column's streams and
# the pipeline stages of its own two slots.
set south_length [expr {$die_width - $notch_width}]
set south_stacked [expr {([slots_in $tiles 0 $tile_count] + 1) / 2 + 2}]
set south_strip [expr {$row_height + [stacked_strip south $south_stacked $south_length $south_length]}]
set south_channel $minimum_channel

# spine
# Under each east column lie the pipeline stages of the upper streams whose
# pin registers lie under it, four to a column with twelve tiles. From there
# the streams of slots 8 and 9 run west along the spine to their tiles, as
# does the word of every east tile below row 3 to the merge, with the
# configuration and the start. The channel takes these up to its limit, and the strip the rest on its own M4
# and M6 tracks. The bundles get only half of the strip's tracks, because
# the spine's own cells and their repeaters wire on the same layers. Sized
# for the bundles alone, the strip left 930 wires across the spine at the
# notch's corner against 730 tracks on global routes.
set strip_share 0.5
set spine_stacked [expr {([slots_in $tiles 4 11] + 1) / 2}]
set spine_strip [stacked_strip spine $spine_stacked $die_width [expr {2 * $slot_pitch_x}]]
set spine_demand [expr {$north_west_low * $stream_pins + ($east_tiles - $east_high) * $word_pins + $config_pins}]
set spine_channel [expr {$channel_limit - fmod($channel_limit, $row_height)}]
# The channel stays at its limit even where the bundles alone would fit in
# less: global routing overflowed in the spine in run ecf_top_strips_7, where
# the strip's own cells and their repair buffers wire on the same layers.
# Only the spine's rows for the spare cells come out of it, so that the die
# keeps its height, and it must still take the bundles.
# The spine also takes the rows that the fixed strips' grown cells lack
# (SPINE_ADDED_ROWS), because the south, upper and north strips cannot grow
# without moving the L's corners.
set spare_rows [expr {max(0, int(ceil($spare_rest / $die_width / $row_height - 1e-9))) + $::env(SPINE_ADDED_ROWS)}]
set spine_strip [expr {$spine_strip + $spare_rows * $row_height}]
set spine_channel [expr {$spine_channel - $spare_rows * $row_height}]
if {$spine_channel * $channel_density < $spine_demand} {
    error [format "floorplan: %d spine rows for the spare cells leave the channel %.2f um for %d wires" \
        $spare_rows $spine_channel $spine_demand]
}
set spine_routes [expr {($spine_demand - $spine_channel * $channel_density) / ($strip_share * $strip_density)}]
set spine_strip [expr {max($spine_strip, [snap_up $spine_routes $row_height])}]

# rows of slots
set row_y {}
set y [expr {$south_strip + $south_channel}]
lappend row_y $y
set y [snap_up [expr {$y + $tile_height + $rows_channel_east}] $row_height]
lappend row_y $y
set notch_height [snap_up [expr {$y + $tile_height}] $row_height]
set spine_strip_y [expr {$notch_height + $spine_channel}]
set spine_top [expr {$spine_strip_y + $spine_strip}]
set y [expr {$spine_top + $halo}]
lappend row_y $y
set upper_strip_y [snap_up [expr {$y + $tile_height + $halo}] $row_height]
set upper_top [expr {$upper_strip_y + $upper_strip}]
set y [snap_up [expr {$upper_top + $upper_channel}] $row_height]
lappend row_y $y
set north_y [snap_up [expr {$y + $tile_height + $north_channel}] $row_height]

# north strip
# Every chain port on the north edge gets its buffer in a strip along the
# edge, and a chain input takes up to six delay cells there too. Sized for
# two repeaters a port, the strip was so full that legalizing moved delay
# cells 84 um from their port buffers, and their edges broke the slew limit,
# so it is sized for four. It keeps at least three
# rows, enough for an M6 supply pair, and stops two rows short of the edge,
# because the M5 supply pairs that reached the edge broke their spacing to
# the chain pins.
set chain_ports 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
        incr chain_ports
    }
}
set north_area [grown_area north [expr {4 * $chain_ports * $repeater_area}]]
set north_rows [expr {max(3, round($north_area / $die_width / $row_height))}]
set north_strip [expr {$north_rows * $row_height}]
set die_height [expr {$north_y + $north_strip + $halo}]
set west_strip_top $north_y

# outline
# The south-west notch belongs to another block, so the die is an L and
# nothing of this block lies in the notch on any layer.
set outline [list $notch_width 0 $die_width 0 $die_width $die_height 0 $die_height \
    0 $notch_height $notch_width $notch_height]
initialize_floorplan -die_area $outline -core_area $outline -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# rows in the strips only
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}
proc strip_rows {name x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    upvar #0 site site
    set dbu [$block getDbUnitsPerMicron]
    set row_dbu [$site getHeight]
    set x [expr {round($x_low * $dbu)}]
    set sites [expr {int((round($x_high * $dbu) - $x) / [$site getWidth])}]
    set first [expr {round($y_low * $dbu) / $row_dbu}]
    set last [expr {round($y_high * $dbu) / $row_dbu}]
    for {set index $first} {$index < $last} {incr index} {
        set orient [expr {$index % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ${name}_row_$index $site $x [expr {$index * $row_dbu}] \
            $orient HORIZONTAL $sites [$site getWidth]
    }
}
# The south strip's rows start one row up, so that its lowest rail is VDD at
# 0.27 um, which the M5 pairs reach. They stop short of the crystal pins at
# the edge, and a VSS rail at the edge itself was fed only from far along
# the strip (5.8% drop at sign-off).
strip_rows south $notch_width $row_height $die_width $south_strip
strip_rows spine 0 $spine_strip_y $die_width $spine_top
strip_rows west 0 $spine_top $west_strip $west_strip_top
strip_rows upper $upper_x $upper_strip_y $die_width $upper_top
strip_rows north 0 $north_y $die_width [expr {$north_y + $north_strip}]

# band regions
# Each band's cells are held to its strip for global placement, so that the
# placer follows the data flow instead of pulling registers into whichever
# strip is nearest. Tie cells go with the south band. The upper strip holds
# only the stream buffers that placement sets there, so it has no region.
foreach {band x_low y_low x_high y_high} [list south $notch_width 0 $die_width $south_strip \
        spine 0 $spine_strip_y $die_width $spine_top west 0 $spine_top $west_strip $west_strip_top \
        north 0 $north_y $die_width [expr {$north_y + $north_strip}]] {
    set region [odb::dbRegion_create $block ${band}_band]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
    set band_region($band) $region
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    $band_region([expr {[dict exists $band_of $name] ? [dict get $band_of $name] : "south"}]) addInst $inst
}

# tiles
# Every tile keeps R0, so streams enter from the south and words leave north
# in every slot.
foreach name $tiles {
    regexp {^tile\\?\[([0-9]+)} $name -> slot
    set quadrant [expr {$slot / 4}]
    set column [expr {($quadrant == 2 ? 0 : 2) + $slot % 2}]
    set row [expr {($quadrant == 0 ? 0 : 2) + ($slot % 4) / 2}]
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] \
        [expr {round([lindex $row_y $row] * $dbu)}]
    $inst setPlacementStatus FIRM
}

# keep-outs
# Every channel and the halo are hard placement blockages, routing only.
proc keep_out {x_low y_low x_high y_high} {
    if {$x_high > $x_low && $y_high > $y_low} {
        create_blockage -region [list $x_low $y_low $x_high $y_high]
    }
}
set east_x [lindex $column_x 2]
keep_out $notch_width $south_strip $die_width [lindex $row_y 0]
keep_out $notch_width [expr {[lindex $row_y 0] + $tile_height}] $die_width [lindex $row_y 1]
keep_out 0 $notch_height $die_width $spine_strip_y
keep_out $west_strip $spine_top $die_width [lindex $row_y 2]
keep_out $west_strip [expr {[lindex $row_y 2] + $tile_height}] $upper_x [lindex $row_y 3]
keep_out $upper_x [expr {[lindex $row_y 2] + $tile_height}] $die_width $upper_strip_y
keep_out $upper_x $upper_top $die_width [lindex $row_y 3]
keep_out $west_strip [expr {[lindex $row_y 3] + $tile_height}] $die_width $north_y
keep_out $west_strip $spine_top [lindex $column_x 0] $north_y
for {set column 0} {$column < 4} {incr column} {
    set x [expr {[lindex $column_x $column] + $tile_width}]
    set next [expr {$column < 3 ? [lindex $column_x [expr {$column + 1}]] : $die_width}]
    keep_out $x $spine_top $next $upper_strip_y
    keep_out $x $upper_top $next $north_y
    if {$column >= 2} {
        keep_out $x $south_strip $next $notch_height
    }
}
keep_out $notch_width $south_strip [lindex $column_x 2] $notch_height

# taps
# A 25 um step keeps every cell within 30 um of a tap on both wells. The west
# strip's rows are shorter than that, so the endcaps at their ends serve. The
# strips already keep their halo, so the rows are cut no further.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 0 -halo_width_y 0

# report
set strip_area [expr {($south_strip - $row_height) * $south_length + $spine_strip * $die_width \
    + $west_strip * ($west_strip_top - $spine_top) + $upper_strip * $upper_length + $north_strip * $die_width}]
set report [open $::env(RESULTS)/2_1_floorplan.rpt w]
puts $report [format "tile %.3f x %.3f um, %d tiles" $tile_width $tile_height $tile_count]
puts $report [format "tile pins stream %d config %d word %d" $stream_pins $config_pins $word_pins]
puts $report [format "tracks per um channel %.1f strip %.1f vertical channel %.1f vertical strip %.1f" \
    $channel_density $strip_density $vertical_channel_density $vertical_strip_density]
puts $report [format "slot pitch %.3f x %.3f um" $slot_pitch_x \
    [expr {[lindex $row_y 1] - [lindex $row_y 0]}]]
puts $report [format "die %.3f x %.3f um, notch %.3f x %.3f um" \
    $die_width $die_height $notch_width $notch_height]
puts $report [format "core area %.1f um2" [expr {$die_width * $die_height - $notch_width * $notch_height}]]
foreach {band strip channel demand} [list south $south_strip $south_channel 0 \
        spine $spine_strip $spine_channel $spine_demand west $west_strip $west_channel $west_demand] {
    puts $report [format "%s band cells %.1f um2 repeaters %.1f um2 strip %.3f um channel %.3f um wires %d" \
        $band [dict get $band_area $band] [dict get $allowance $band] $strip $channel $demand]
}
puts $report [format "spares %d groups %.1f um2, %d spine rows added" $spare_groups $spare_area $spare_rows]
puts $report [format "upper band repeaters %.1f um2 strip %.3f um over %.1f um" \
    [dict get $allowance upper] $upper_strip $upper_length]
puts $report [format "channel rows 0 to 1 %.3f um, rows 2 to 3 %.3f um wires %d, north %.3f um wires %d" \
    [expr {[lindex $row_y 1] - [lindex $row_y 0] - $tile_height}] \
    [expr {[lindex $row_y 3] - $upper_top}] $upper_demand \
    [expr {$north_y - [lindex $row_y 3] - $tile_height}] $north_demand]
puts $report [format "growth south %.2f spine %.2f west %.2f upper %.2f north %.2f, cells after growth %.1f um2" \
    {*}[lmap band {south spine west upper north} {dict get $growth $band}] \
    [expr {$utilization * ([grown_area south [dict get $placed_area south]] \
    + [grown_area spine [dict get $placed_area spine]] + [grown_area west [dict get $placed_area west]] \
    + [grown_area upper [dict get $placed_area upper]] + $north_area)}]]
puts $report [format "north strip %.3f um, %d rows for %d chain ports" $north_strip $north_rows $chain_ports]
puts $report [format "column channel %.3f um, notch channel %.3f um, minimum channel %.3f um, halo %.3f um" \
    $column_channel $notch_channel $minimum_channel $halo]
puts $report [format "repeater pitch %.1f um, %.4f um2 a repeater, %d rows a stream of %.3f um registers" \
    $repeater_pitch $repeater_area $stream_rows $register_width]
puts $report [format "stream registers south %.1f um2 spine %.1f um2, spine routes %.1f um of strip" \
    [dict get $stream_area south] [dict get $stream_area spine] $spine_routes]
set planned_area [tcl::mathop::+ {*}[dict values $placed_area]]
puts $report [format "cells %.1f um2, with repeaters %.1f um2, strips %.1f um2, utilization %.1f%% and %.1f%%" \
    $cell_area $planned_area $strip_area [expr {100.0 * $cell_area / $strip_area}] \
    [expr {100.0 * $planned_area / $strip_area}]]
close $report

write_db $::env(RESULTS)/2_1_floorplan.odb
write_def $::env(RESULTS)/2_1_floorplan.def
