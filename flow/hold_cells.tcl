set database $::env(DATABASE)
if {![file readable $database]} {
    error "hold cells: no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
    global dbu
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc plain {name} {
    string map {\\ {}} $name
}

proc tally {table_name key args} {
    upvar $table_name table
    if {![dict exists $table $key]} {
        dict set table $key [lrepeat [llength $args] 0]
    }
    dict set table $key [lmap old [dict get $table $key] add $args { expr {$old + $add} }]
}

# cells of the level
# Taps, fillers and tile instances are not counted, as in the stage reports.
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        incr cells
        set cell_area [expr {$cell_area + [area $master]}]
    }
}

# hold cells
# Hold repair names the buffers that it inserts hold<N>. The top's own step
# for the chain inputs names its delay cells chain_delay_<N>, in front of the
# chain port buffers. Hold repair also resizes port buffers (input<N> and
# output<N>, inserted before it) to delay cells; these are port buffers that
# hold repair made slower, not added cells, and are counted apart.
set groups {
    hold {^hold[0-9]+$} "hold<N>, hold repair"
    chain {^chain_delay_[0-9]+$} "chain_delay_<N>, chain input delay"
    port {^(input|output)[0-9]+$} "input<N>, output<N> as delay cells"
}
set group_of {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {group pattern title} $groups {
        if {[regexp $pattern $name]} {
            if {$group eq "port" && ![string match HB* [[$inst getMaster] getName]]} {
                continue
            }
            dict set group_of $name $group
        }
    }
}
if {![dict size [dict filter $group_of value hold]] && ![dict size [dict filter $group_of value chain]]} {
    error "hold cells: no hold<N> or chain_delay_<N> cell in $database. Every stage from the clock tree on\
        repairs hold, so this is no repaired database or the repair names its cells otherwise"
}

proc is_hold {inst} {
    global group_of
    expr {[dict exists $group_of [$inst getName]] && [dict get $group_of [$inst getName]] in {hold chain}}
}

# pin kinds
# A chain ends at the first pin that no hold cell owns. Any pin outside the
# kinds below stops the run.
proc pin_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    set name "[plain [$inst getName]]/$pin"
    if {[$iterm getIoType] ne "INPUT"} {
        error "hold cells: $name ([$master getName]) is a load of a hold chain but no input"
    }
    if {[$master isBlock]} {
        regsub {\[[0-9]+\]$} $pin {} base
        return [list tile "$base"]
    }
    if {[$master getType] ne "CORE"} {
        error "hold cells: unknown pin kind at $name, a pin of [$master getName] ([$master getType])"
    }
    if {[$master isSequential]} {
        if {$pin ni {D SI}} {
            error "hold cells: unknown pin kind at $name, pin $pin of the register [$master getName]"
        }
        # register name with every index as [*] and the bit dropped
        regsub {\$.*$} [plain [$inst getName]] {} register
        regsub -all {\[[0-9]+\]} $register {[*]} register
        regsub -all {_[0-9]+(?=_|$)} $register {_*} register
        regsub {\[\*\]$} $register {} register
        return [list $pin $register]
    }
    regsub {x[0-9].*$} [$master getName] {} family
    regsub -all {[0-9]+} [plain [$inst getName]] {<N>} owner
    if {$owner eq "_<N>_"} {
        return [list input "$family $pin"]
    }
    return [list input "$family $pin of $owner"]
}

# Follows a cell's output through hold cells to the pins that it feeds, and
# gives them with the number of hold cells on the longest way there.
proc chain_ends {inst} {
    set output {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL"} {
        error "hold cells: the chain through [plain [$inst getName]] ends nowhere: its output has no net"
    }
    set ends {}
    set depth 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lassign [chain_ends $load] more length
            lappend ends {*}$more
            set depth [expr {max($depth, $length + 1)}]
        } else {
            lappend ends [pin_kind $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} {
            error "hold cells: the chain through [plain [$inst getName]] reaches the input port [$bterm getName]"
        }
        regsub {\\?\[[0-9]+\\?\]$} [$bterm getName] {} base
        lappend ends [list port $base]
    }
    if {![llength $ends]} {
        error "hold cells: the chain through [plain [$inst getName]] ends nowhere: net [$net getName] has no load"
    }
    list [lsort -unique $ends] $depth
}

# sign-off power
# The instance table of sign-off's power check, where one is given and
# found, adds each cell's power on the workload.
set power {}
set power_note "no instance power report given"
if {[info exists ::env(POWER_REPORT)] && $::env(POWER_REPORT) ne ""} {
    set power_note "no instance power report at $::env(POWER_REPORT)"
}
if {[info exists ::env(POWER_REPORT)] && [file exists $::env(POWER_REPORT)]} {
    set stream [open $::env(POWER_REPORT)]
    set header [gets $stream]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "hold cells: $::env(POWER_REPORT) opens with an unknown header: $header"
    }
    set level_power 0.0
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "hold cells: unreadable line in $::env(POWER_REPORT): $line"
        }
        dict set power [lindex $fields 0] [lrange $fields 1 end]
        set level_power [expr {$level_power + [lindex $fields 5]}]
    }
    close $stream
    set power_note [format "power from %s, %.3f mW for the level" $::env(POWER_REPORT) [expr {$level_power * 1e3}]]
}

# A report of another layout must not lend its figures, so every cell
# counted must stand in it as the same cell.
proc cell_power {inst} {
    global power
    if {![dict size $power]} {
        return 0.0
    }
    set name [plain [$inst getName]]
    if {![dict exists $power $name]} {
        error "hold cells: $name is missing from $::env(POWER_REPORT), which belongs to another layout"
    }
    lassign [dict get $power $name] cell internal switching leakage total
    if {$cell ne [[$inst getMaster] getName]} {
        error "hold cells: $name is a $cell in $::env(POWER_REPORT) and a [[$inst getMaster] getName] in $::env(DATABASE)"
    }
    return $total
}

# classification
# Every cell is counted under the pins that its chain feeds. A cell whose
# chain branches to pins of several kinds or registers is counted under all
# of them, joined by +.
set totals {}
set by_master {}
set by_pin {}
set chains 0
set longest 0
foreach name [dict keys $group_of] {
    set inst [$block findInst $name]
    set group [dict get $group_of $name]
    set master [$inst getMaster]
    set cell_area_one [area $master]
    set cell_power [cell_power $inst]
    lassign [chain_ends $inst] ends depth
    tally totals $group 1 $cell_area_one $cell_power
    tally by_master "$group [$master getName]" 1 $cell_area_one
    set kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set details [lsort -unique [lmap end $ends { lindex $end 1 }]]
    set key [list $group [join $kinds +] [join $details +]]
    tally by_pin $key 1 $cell_area_one

    # a chain starts at a hold cell driven by anything else
    if {$group ne "port"} {
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![is_hold [$driver getInst]]} {
            incr chains
            set longest [expr {max($longest, $depth + 1)}]
        }
    }
}

# report
set kind_titles {SI "SI pins" D "D pins" input "other cell inputs" tile "tile input pins" port "output ports"}
set lines {}
lappend lines "hold cells of $::env(LEVEL) in $database"
lappend lines [format "level: %d cells without taps and fillers, %.1f um2" $cells $cell_area]
lappend lines $power_note
lappend lines ""
lappend lines [format "%-58s %7s %9s %9s" group cells "um2" "uW"]
foreach {group pattern title} $groups {
    lassign [expr {[dict exists $totals $group] ? [dict get $totals $group] : {0 0.0 0.0}}] count sum watts
    lappend lines [format "%-58s %7d %9.1f %9s" $title $count $sum \
        [expr {[dict size $power] ? [format %.1f [expr {$watts * 1e6}]] : "-"}]]
}
lappend lines ""
lappend lines [format "%-58s %7s %9s" "cells by master" cells "um2"]
foreach key [lsort [dict keys $by_master]] {
    lassign [dict get $by_master $key] count sum
    lappend lines [format "%-58s %7d %9.1f" $key $count $sum]
}
lappend lines ""
lappend lines "chains of hold cells $chains, longest $longest cells"
foreach {group pattern title} $groups {
    if {![dict exists $totals $group]} {
        continue
    }
    lappend lines ""
    lappend lines [format "%-58s %7s %9s" "$title by the pins fed" cells "um2"]
    set kind_totals {}
    foreach key [dict keys $by_pin] {
        lassign $key key_group kinds details
        if {$key_group ne $group} {
            continue
        }
        lassign [dict get $by_pin $key] count sum
        tally kind_totals $kinds $count $sum
    }
    foreach kinds [lsort [dict keys $kind_totals]] {
        lassign [dict get $kind_totals $kinds] count sum
        set title [join [lmap kind [split $kinds +] {
            expr {[dict exists $kind_titles $kind] ? [dict get $kind_titles $kind] : $kind}
        }] " and "]
        lappend lines [format "%-58s %7d %9.1f" $title $count $sum]
        set rows {}
        foreach key [dict keys $by_pin] {
            lassign $key key_group key_kinds details
            if {$key_group eq $group && $key_kinds eq $kinds} {
                lappend rows [list $details {*}[dict get $by_pin $key]]
            }
        }
        foreach row [lsort -integer -decreasing -index 1 $rows] {
            lassign $row details count sum
            lappend lines [format "  %-56s %7d %9.1f" [string range $details 0 55] $count $sum]
        }
    }
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
