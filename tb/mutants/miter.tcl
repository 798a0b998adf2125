# The modules in CUT are cut out of both copies alike: their outputs become
# inputs that the copies share, and their inputs are compared as outputs.
set top $::env(TOP)
set sources $::env(SOURCES)
set cut $::env(CUT)

# one copy: read, cut and flatten under a name of its own
proc read_copy {folder name} {
    global top sources cut
    set files {}
    foreach source $sources {
        lappend files $folder/$source
    }
    set boxes {}
    foreach module $cut {
        lappend boxes --blackboxed-module $module
    }
    yosys read_verilog -sv -lib $::env(CELL_BOXES)
    yosys read_slang --top $top --ignore-assertions {*}$boxes {*}$files
    yosys hierarchy -top $top
    yosys proc
    yosys flatten
    yosys select -set cut_cells {*}[lmap module $cut {string cat t:$module}]
    yosys expose -evert @cut_cells
    yosys rename $top $name
    yosys hierarchy -top $name
    yosys design -stash $name
}

read_copy $::env(ORIGINAL) original
read_copy $::env(MUTANT) mutant

# miter
yosys design -copy-from original -as original original
yosys design -copy-from mutant -as mutant mutant
yosys miter -equiv -flatten -make_assert original mutant miter

# Input assumptions come from a wrapper that instantiates the miter.
set proof_top miter
if {[info exists ::env(WRAPPER)] && $::env(WRAPPER) ne ""} {
    yosys read_verilog -formal -sv $::env(WRAPPER)
    set proof_top $::env(WRAPPER_TOP)
}
yosys hierarchy -top $proof_top
yosys proc
yosys flatten

# Inputs that the wrapper leaves open arrive as undefined bits. They and any
# other undefined bit become free inputs, before the registers get their start
# value, which would otherwise turn them into zeros.
yosys setundef -undriven -anyseq
yosys setundef -anyseq
yosys setundef -init -zero
yosys opt -fast

# clocks
# With two clocks every clock is a free input and each step of the model
# may or may not hold an edge of either.
if {$::env(CLOCKS) > 1} {
    yosys clk2fflogic
} else {
    yosys async2sync
    yosys dffunmap
}
yosys setundef -init -zero
yosys techmap
yosys opt -fast
yosys dffunmap
yosys delete -output
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -I -B -zinit -map $::env(AIGER).map $::env(AIGER)
