# Writes copies of a repaired database with one hold chain broken, as bad
# inputs for the hold cell count: in the first the last cell of a chain
# drives nothing, in the second it drives the scan enable pin of a register.
read_db $::env(DATABASE)
set block [ord::get_db_block]

set cell {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set cell $inst
        break
    }
}
if {$cell eq ""} {
    error "fault: no hold cell in $::env(DATABASE)"
}
set net [[$cell findITerm Y] getNet]

# no load
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
    }
}
write_db $::env(FAULT)/open_chain.odb

# scan enable pin
set register {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [$inst findITerm SI] ne "NULL"} {
        set register $inst
        break
    }
}
if {$register eq ""} {
    error "fault: no register with a scan enable pin in $::env(DATABASE)"
}
set enable [$register findITerm SE]
[$enable getNet] setDoNotTouch 0
$enable disconnect
$enable connect $net
write_db $::env(FAULT)/enable_chain.odb
