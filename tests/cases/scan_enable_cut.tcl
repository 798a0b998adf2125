# Writes a copy of a routed database in which one scan flop's test enable
# hangs on a net of its own, off the scan_en tree.
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SE]
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
        $iterm connect [odb::dbNet_create $block scan_enable_cut]
        puts "cut: [$inst getName]"
        break
    }
}
write_db $::env(CUT_DB)
