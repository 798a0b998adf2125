set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(CHAINS)
set chain_length $::env(CHAIN_LENGTH)

# clock of a flop
# Before the tree each clock pin hangs on its port's net, perhaps behind
# buffers from synthesis, so the driver is followed back to a port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        set net [$input getNet]
    }
    error "scan stitch: no clock port behind [[$iterm getInst] getName]"
}

# scan flops by place and clock
# Flops are ordered in a serpentine over bands of 5.4 um and cut into equal
# consecutive runs, so each chain covers one stretch of one strip.
set band [expr {5.4 * [$block getDbUnitsPerMicron]}]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {[clock_port [$inst findITerm CLK]] eq "hclk"} {
        lappend fabric_flops [list $row $key $inst]
    } else {
        lappend core_flops [list $row $key $inst]
    }
}
foreach kind {core_flops fabric_flops} {
    set $kind [lsort -integer -index 0 [lsort -integer -index 1 [set $kind]]]
}

set core_total [llength $core_flops]
set per_chain [expr {int(ceil(double($core_total) / $chains))}]
if {$per_chain > $chain_length || [llength $fabric_flops] > $chain_length} {
    error "scan stitch: $core_total core flops need chains of $per_chain and\
        [llength $fabric_flops] fabric flops one chain, over $chain_length"
}
set runs {}
for {set chain 0} {$chain < $chains} {incr chain} {
    lappend runs [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}

# The core chains' ports are spread along the north edge. Runs and ports are
# paired in order of x, the runs by the middle of their two ends, so that
# every chain starts and ends as near its ports as the edge allows.
proc run_middle {members} {
    set first [lindex [[lindex $members 0 2] getLocation] 0]
    set last [lindex [[lindex $members end 2] getLocation] 0]
    expr {($first + $last) / 2}
}
set runs [lmap entry [lsort -integer -index 0 [lmap run $runs {list [run_middle $run] $run}]] {lindex $entry 1}]
lappend runs $fabric_flops

# chain ports
# The top's chains follow the tiles' chains on the ports. Their outputs are
# tied low in the RTL, so each gets a net of its own, driven by a buffer.
set ports 0
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        incr ports
    }
}
set first [expr {$ports - [llength $runs]}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core_ports {}
for {set chain $first} {$chain < $ports - 1} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend core_ports [list [$box xMin] $chain]
}
set chain_order [lmap entry [lsort -integer -index 0 $core_ports] {lindex $entry 1}]
lappend chain_order [expr {$ports - 1}]

set index 0
foreach members $runs {
    set chain [lindex $chain_order $index]

    # A chain must not end on a synchronizer's first stage, whose output would
    # then be seen raw at the port, so the last other flop is moved to the end.
    for {set tail [expr {[llength $members] - 1}]} {$tail > 0} {incr tail -1} {
        if {![regexp {sync.*stage1} [[lindex $members $tail 2] getName]]} {
            break
        }
    }
    set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set output [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $output
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $output
    lassign [[lindex $members end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
}

# tie cells and buffers left without loads
# The RTL tied the top's chain outputs low through buffers, which now drive
# nets that nothing reads.
source flow/scan_stitch.tcl
remove_unloaded_drivers

puts "scan stitch: $core_total core flops in $chains chains of at most $per_chain,\
    [llength $fabric_flops] fabric flops in one chain"
