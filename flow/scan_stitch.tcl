# Scan flops in chain order: a serpentine over bands of 5.4 um, so that
# consecutive flops stand close and an equal cut gives compact chains.
proc scan_flops_by_place {flops} {
    set band [expr {5.4 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# Cuts the ordered flops into equal consecutive runs, one for each chain.
proc chain_runs {flops chains chain_length} {
    set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
    if {$per_chain > $chain_length} {
        error "scan stitch: [llength $flops] flops need chains of $per_chain, over $chain_length"
    }
    set runs {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend runs [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    }
    return $runs
}

# Links scan_in[chain] through the members to scan_out[chain]. The port
# leaves the net that the RTL tied low and is driven by a buffer of its own.
proc stitch_chain {members chain} {
    set block [ord::get_db_block]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
        "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Removes the tie cells and buffers that drove the scan outputs and now
# drive nothing, last stage first. Cells kept from repair, the spare
# buffers among them, stay.
proc remove_unloaded_drivers {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set net [[lindex [lmap iterm [$inst getITerms] {
                expr {[$iterm isOutputSignal] ? $iterm : [continue]}
            }] 0] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed 1
        }
    }
}
