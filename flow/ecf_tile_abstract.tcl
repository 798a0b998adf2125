foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS)/$::env(VIEW_SOURCE).odb
set results $::env(RESULTS)
set design $::env(DESIGN)

# abstract
# Every layer that the tile uses is blocked over the whole die, so the top
# routes over the tile on M7 alone and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# netlist and layout
# Taps and fillers have no logic and no timing view, so the netlist for the
# top's timing and the equivalence proof leaves them out.
write_verilog -remove_cells {TAPCELL* FILLER*} $results/$design.v
write_def $results/$design.def
