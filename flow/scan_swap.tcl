set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to scan flops
# SDFH has two more pins than DFFHQN, so each flop is rebuilt under its own
# name with the same nets. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $instance_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
