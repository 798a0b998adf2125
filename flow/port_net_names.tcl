# The netlist writer renames a net that bears a port's name without being
# that port's net, such as a chain output behind its buffer, while the
# parasitics keep the old name. Such nets are renamed in the database first,
# so that the netlists, the SPEF and every session that reads them agree.
proc rename_port_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set port [$block findBTerm [$net getName]]
        if {$port ne "NULL" && [$port getNet] ne $net} {
            $net rename net_[regsub -all {[^A-Za-z0-9]} [$net getName] _]
            incr renamed
        }
    }
    return $renamed
}
