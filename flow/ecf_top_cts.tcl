source flow/ecf_top_stage.tcl
open_checkpoint 4_place
set results $::env(RESULTS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strips
source flow/strips.tcl
set strips [strip_boxes]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc strip_edge {strip side} {
    upvar strips strips
    microns [lindex [dict get $strips $strip] [dict get {west 0 south 1 east 2 north 3} $side]]
}

# sink groups
# The top's registers fall into leaf groups by strip and by position along
# it, each fed by a tap buffer at its centre. Every tile clk pin is a group
# of its own, fed by a driver in the strip nearest to the pin.
set clock_net [$block findNet clk]
set groups [dict create]
set tiles {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $iterm
        continue
    }
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    if {$y < [strip_edge south north]} {
        set middle [expr {([strip_edge south west] + [strip_edge south east]) / 2}]
        set group south_[expr {$x < $middle ? "west" : "east"}]
    } elseif {$x < [strip_edge west east] + 2.0 && $y >= [strip_edge spine north]} {
        set middle [expr {([strip_edge west south] + [strip_edge west north]) / 2}]
        set group west_[expr {$y < $middle ? "low" : "high"}]
    } else {
        set group spine_[expr {min(3, int($x / ([strip_edge spine east] / 4.0)))}]
    }
    dict lappend groups $group $iterm
}

# trunk
# The clk pin is at the south edge between slots 0 and 1. The trunk climbs
# from the root beside it to a junction in the spine, runs west along the
# spine, and climbs again to the north strip, which holds the drivers of
# the top row of tiles. Every leaf group and tile driver hangs on the
# nearest junction, and the branches are balanced afterwards with delay.
set port_x [microns [[[$block findBTerm clk] getBBox] xCenter]]
set spine_y [expr {([strip_edge spine south] + [strip_edge spine north]) / 2}]
set north_y [expr {([strip_edge north south] + [strip_edge north north]) / 2}]
set junctions [dict create \
    root [list {} $port_x [expr {[strip_edge south south] + 2.0}] BUFx16f_ASAP7_75t_L] \
    spine [list root $port_x $spine_y BUFx16f_ASAP7_75t_L] \
    spine_west [list spine 140.0 $spine_y BUFx16f_ASAP7_75t_L] \
    west [list spine_west 4.0 $spine_y BUFx12f_ASAP7_75t_L] \
    north [list spine $port_x $north_y BUFx12f_ASAP7_75t_L] \
    north_west [list north 100.0 $north_y BUFx12f_ASAP7_75t_L]]

proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

set trunk_insts {}
dict for {name junction} $junctions {
    lassign $junction parent x y master
    lappend trunk_insts [place_buffer clock_$name $master $x $y]
}
dict for {name junction} $junctions {
    set parent [lindex $junction 0]
    set net [expr {$parent eq "" ? $clock_net : [$block findNet clock_${parent}_net]}]
    [[$block findInst clock_$name] findITerm A] connect $net
}

# taps and tile drivers
# A tile takes its driver from the horizontal strip nearest to its pin among
# those that reach over it: a tile of row 0 from the south strip, climbing
# over itself to its pin, row 1 from the spine, row 2 from the upper strip
# right above its pins, and row 3 from the north strip.
dict for {group iterms} $groups {
    set xs [lmap iterm $iterms {microns [lindex [[$iterm getInst] getLocation] 0]}]
    set ys [lmap iterm $iterms {microns [lindex [[$iterm getInst] getLocation] 1]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    switch -glob $group {
        south_* {set parent root}
        west_* - spine_0 {set parent west}
        spine_1 {set parent spine_west}
        default {set parent spine}
    }
    set tap [place_buffer clock_tap_$group BUFx12f_ASAP7_75t_L $x $y]
    [$tap findITerm A] connect [$block findNet clock_${parent}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect [$block findNet clock_tap_${group}_net]
    }
}
foreach iterm $tiles {
    set inst [$iterm getInst]
    regexp {tile\\?\[([0-9]+)} [$inst getName] -> slot
    set box [$iterm getBBox]
    set x [microns [$box xCenter]]
    set y [microns [$box yCenter]]
    set nearest ""
    foreach strip [dict keys $strips] {
        if {$strip eq "west" || $x < [strip_edge $strip west] || $x > [strip_edge $strip east]} {
            continue
        }
        set gap [expr {min(abs($y - [strip_edge $strip south]), abs($y - [strip_edge $strip north]))}]
        if {$nearest eq "" || $gap < $best} {
            lassign [list $strip $gap] nearest best
        }
    }
    set west_half [expr {$x < [strip_edge spine east] / 2}]
    switch $nearest {
        south {
            lassign [list root [expr {[strip_edge south north] - 0.6}]] parent y
        }
        north {
            lassign [list [expr {$west_half ? "north_west" : "north"}] $north_y] parent y
        }
        default {
            set edge [expr {$y < [strip_edge $nearest south] ? "south" : "north"}]
            set y [expr {$edge eq "south" ? [strip_edge $nearest south] + 0.3 : [strip_edge $nearest north] - 0.6}]
            set parent [expr {$west_half ? "spine_west" : "spine"}]
        }
    }
    set driver [place_buffer clock_tile_$slot BUFx8_ASAP7_75t_L $x $y]
    [$driver findITerm A] connect [$block findNet clock_${parent}_net]
    $iterm disconnect
    $iterm connect [$block findNet clock_tile_${slot}_net]
    lappend trunk_insts $driver
}
global_connect
detailed_placement
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# leaf trees
# Only the tap nets get trees, so the trunk is kept as placed. The fabric
# clock gets a tree of its own.
set tap_nets [lmap group [dict keys $groups] {string cat clock_tap_${group}_net}]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L {*}$::env(CTS_BOUNDS) \
    -clk_nets [concat $tap_nets hclk]

# branch balance
# Wires are taken from global routes. The placement estimate gives every
# clock wire four times the resistance of the M6 and M7 tracks that the trunk
# takes, and a tree balanced on it reached the far tiles 90 ps early once
# routed. These routes serve the estimate alone, before repair, so a few
# overflowing edges are let stand here.
set ::clock_tree_built 1
read_mode func
global_route -allow_congestion
estimate_parasitics -global_routing
balance_clock_branches latest {global_route -allow_congestion; estimate_parasitics -global_routing}
detailed_placement
report_clock_branches $results/5_cts_branches.rpt
report_clock_skew -digits 1 > $results/5_cts_skew.rpt

# crossing clock
# The majority and start registers take the marker count straight from the
# crystal pins, whose budget counts from the mean clock arrival, and the
# count takes about half the period. A buffer on each clock pin moves them
# about 30 ps later. What they drive had 250 ps and more to spare.
foreach register {{u_crossing.start$_SDFF_PP0_} {u_crossing.majority$_DFF_P_}} {
    regexp {\.([a-z]+)\$} $register -> name
    set location [lmap value [[$block findInst $register] getLocation] {microns $value}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $register/CLK] -location $location \
        -buffer_name crossing_${name}_clock -net_name crossing_${name}_clock_net
}

source flow/scan_order.tcl
scan_order_by_tree x $::env(CHAIN_LENGTH)

# port budgets from the tree
# The constraints take their reference registers from the clock arrivals
# that the session holds as they are read, so they are read again on the
# wires that repair works on.
estimate_parasitics -placement
read_mode func

# setup and hold
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -case_ports -slew_margin 10
repair_setup_and_hold
detailed_placement
check_placement

write_db $results/5_cts.odb
write_def $results/5_cts.def

estimate_parasitics -placement
top_report 5_cts {estimate_parasitics -placement}
