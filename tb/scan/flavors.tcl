# The kit models its cells in RVT only. Every LVT and SLVT cell has the same
# function, so each gets a wrapper that instantiates its RVT twin.

set models [lassign $argv output]
set channel [open $output w]
foreach model $models {
    set source [open $model]
    set text [read $source]
    close $source
    foreach {-> name ports declarations} [regexp -all -inline \
            {\nmodule (\w+)_ASAP7_75t_R\s*\(([^)]*)\);((?:\s*(?:input|output)[^;]*;)+)} $text] {
        foreach flavor {L SL} {
            puts $channel "module ${name}_ASAP7_75t_$flavor ($ports);"
            puts $channel [regsub -all {\s*\n\s*} "  [string trim $declarations]" "\n  "]
            puts $channel "  ${name}_ASAP7_75t_R twin (.*);"
            puts $channel "endmodule\n"
        }
    }
}
close $channel
