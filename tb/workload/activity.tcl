# Toggle rates of the core from the workload's SAIF file.
# usage: tclsh activity.tcl SAIF SCOPE PERIOD_NS
lassign $argv saif_file scope period_ns

set channel [open $saif_file]
set path {}
set duration 0
set scale 1.0
array set toggles {tile 0 top 0}
array set bits {tile 0 top 0}
set clock_toggles -1

while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
        set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
        lappend path [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
        lappend path NET
    } elseif {$line eq ")"} {
        set path [lrange $path 0 end-1]
    } elseif {[regexp {^\((\S+)\s.*\(TC\s+(\d+)\)} $line -> net count]} {
        set where [join [lrange $path 0 end-1] /]
        if {![string match $scope* $where]} {
            continue
        }
        if {$where eq $scope && $net eq "clk"} {
            set clock_toggles $count
        }
        set part [expr {[string match */u_tile* $where] ? "tile" : "top"}]
        incr toggles($part) $count
        incr bits($part)
    }
}
close $channel

# A file with no core nets or no duration cannot give a rate.
if {$duration == 0 || $bits(tile) == 0 || $bits(top) == 0 || $clock_toggles < 0} {
    puts "activity: FAIL, no duration, clock or core nets under $scope in $saif_file"
    exit 1
}

set duration_ns [expr {$duration * $scale}]
set cycles [expr {$duration_ns / $period_ns}]
set rate_tile [expr {double($toggles(tile)) / $bits(tile) / $cycles}]
set rate_top [expr {double($toggles(top)) / $bits(top) / $cycles}]
set rate_all [expr {double($toggles(tile) + $toggles(top)) / ($bits(tile) + $bits(top)) / $cycles}]
puts [format "FIGURE activity_ns %.1f" $duration_ns]
puts [format "FIGURE activity_clk_cycles %.0f" $cycles]
puts [format "FIGURE clk_toggles %d" $clock_toggles]
puts [format "FIGURE core_bits %d" [expr {$bits(tile) + $bits(top)}]]
puts [format "FIGURE toggle_rate_core %.4f" $rate_all]
puts [format "FIGURE toggle_rate_tiles %.4f" $rate_tile]
puts [format "FIGURE toggle_rate_top %.4f" $rate_top]
puts "activity: PASS"
