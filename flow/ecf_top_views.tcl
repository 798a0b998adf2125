read_db $::env(RESULTS)/6_final.odb

# net names
# The netlist writer renames a net that bears a port's name without being
# that port's net, such as a tile chain output behind its spine buffer, while
# the parasitics keep the old name. Such nets are renamed first, so that both
# files agree.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        regsub -all {[^A-Za-z0-9]} $name _ plain
        $net rename net_${plain}
        incr renamed
    }
}
puts "views: $renamed nets renamed"

# hand-off netlist and parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/$::env(DESIGN).spef
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(RESULTS)/$::env(DESIGN).v
