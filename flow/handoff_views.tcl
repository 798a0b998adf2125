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
# The level is extracted from a DEF of this session, whose net names are
# the netlist's, by the open extractor with the kit's via resistance, as
# sign-off extracts it; the router's own extractor leaves the vias out. The
# kit's rules hold one RC model, which sign-off reads at every corner, so
# each corner gets a copy of one extraction.
write_def $prefix.def
set corners $::env(SPEF_CORNERS)
set spef ${prefix}_[lindex $corners 0].spef
exec env DEF_FILE=$prefix.def SPEF=$spef RC_CORNER=[lindex $corners 0] RC_MODEL=0 \
    RC_RULES=$::env(PLATFORM_DIR)/rcx_patterns.rules LEF_FILES=$::env(LEF_FILES) \
    openroad -threads $::env(THREADS) -no_splash -no_init -exit flow/extract_corner.tcl \
    > ${prefix}_extract.log 2>@1
file delete $prefix.def ${spef}.source
foreach corner [lrange $corners 1 end] {
    file copy -force $spef ${prefix}_$corner.spef
}

if {[info exists ::env(ABSTRACT)]} {
    source flow/handoff_abstract.tcl
}
