foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_SLOW_FILES) {
    read_liberty $library
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC_FILE)
source $::env(PNR_HOOK)
source $::env(PLATFORM_DIR)/setRC.tcl

# core size
# The core is square and sized for the cells as they will be after the scan
# swap, with each flop counted at its SDFH twin. Rows are 0.27 um and sites
# 0.054 um, so five sites a row keep it square.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {sqrt($cell_area / $::env(UTILIZATION))}]
set rows [expr {int(ceil($side / 0.27))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites [expr {5 * $rows}] -core_space 1.08
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core_side [expr {$rows * 0.27}]
puts [format "core %.2f um square, cells %.1f um2, utilization %.1f%%" \
    $core_side $cell_area [expr {100.0 * $cell_area / ($core_side * $core_side)}]]

source flow/scan_swap.tcl

# taps
# A 25 um step keeps every cell within 30 um of a tap on both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# pins
# Streams enter on the south edge and words, status and configuration leave
# on the north edge, all on M5. The east and west edges abut the top's
# channels, so clk, rst_n and the scan ports go on the north edge, which
# carries fewer pins than the south one. clk and rst_n sit at its middle, so
# the top's clock and reset trees meet the tile at one point.
source flow/pins.tcl
set die [$block getDieArea]
set width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set middle [expr {$width / 2}]
place_edge_pins [concat in_start in_bx0 in_valid [bus_bits in_data*]] south 1.08 [expr {$width - 1.08}]
place_edge_pins [concat [bus_bits scan_in*] scan_en [bus_bits cfg_*]] north 1.08 [expr {$middle - 1}]
place_edge_pins {rst_n clk} north [expr {$middle - 1}] [expr {$middle + 1}]
place_edge_pins [concat out_valid out_error [bus_bits out_word*] [bus_bits scan_out*]] north \
    [expr {$middle + 1}] [expr {$width - 1.08}]

write_db $::env(RESULTS)/2_floorplan.odb
write_def $::env(RESULTS)/2_floorplan.def
