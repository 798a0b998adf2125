# Without the libraries loaded, the extraction gave short nets less than
# half the resistance that the flow and sign-off read.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set prefix $::env(HANDOFF_DIR)/$::env(DESIGN)

source flow/port_net_names.tcl
puts "handoff: [rename_port_nets] nets renamed"

# netlists
# Taps and fillers have no logic and no timing view, so the plain netlist
# leaves them out. The one with supply pins keeps every instance.
write_verilog -remove_cells {TAPCELL* FILLER*} $prefix.v
write_verilog -include_pwr_gnd $prefix.pg.v

# parasitics
# The kit's rules hold one RC model, which sign-off reads at every corner,
# so each corner gets a copy of one extraction.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set corners $::env(SPEF_CORNERS)
write_spef ${prefix}_[lindex $corners 0].spef
foreach corner [lrange $corners 1 end] {
    file copy -force ${prefix}_[lindex $corners 0].spef ${prefix}_$corner.spef
}

if {[info exists ::env(ABSTRACT)]} {
    source flow/handoff_abstract.tcl
}
