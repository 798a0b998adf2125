foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# via resistance
# The technology LEF gives the cuts no resistance, so every via would count
# as a short. Each cut takes the kit's value (set_layer_rc -via in setRC.tcl,
# in kilohms), and a cut that the kit leaves out takes that of the cut below.
set kit_ohms {}
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
        dict set kit_ohms $cut [expr {1000.0 * $kilohms}]
    }
}
close $channel
if {![dict size $kit_ohms]} {
    error "extract: setRC.tcl gives no via resistance"
}
set ohms 0.0
set vias {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "CUT"} {
        continue
    }
    set cut [$layer getName]
    if {[dict exists $kit_ohms $cut]} {
        set ohms [dict get $kit_ohms $cut]
    }
    $layer setResistance $ohms
    lappend vias "$cut [format %g $ohms]"
}
puts "extract: via ohms [join $vias {, }]"

# extraction
define_process_corner -ext_model_index $::env(RC_MODEL) $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF).new

# The note beside the file tells what it was extracted from. The timing
# sessions refuse a file whose corner is not their own.
set note [open $::env(SPEF).source w]
puts $note "corner $::env(RC_CORNER)"
puts $note "model $::env(RC_MODEL)"
puts $note "rules $::env(RC_RULES)"
puts $note "layout $::env(DEF_FILE)"
puts $note "vias [join $vias {, }]"
close $note
file rename -force $::env(SPEF).new $::env(SPEF)
