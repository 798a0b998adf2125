lassign $argv output commit notes_path
set sources [dict create {*}[lrange $argv 3 6]]
set files [lrange $argv 7 end]

proc md5 {path} {
    lindex [exec md5sum $path] 0
}

set rows {}
foreach path $files {
    set design [lmap name [dict keys $sources] {
        if {[string match ${name}\[._\]* [file tail $path]]} { set name } else continue
    }]
    if {[llength $design] != 1} {
        error "manifest: [file tail $path] belongs to no single level"
    }
    lappend rows [list [file tail $path] [file size $path] [md5 $path] $design [dict get $sources $design]]
}

set lines {}
lappend lines "Mirepoix-ECF hand-off views" [string repeat = 27] ""
lappend lines "Made at commit $commit by \`\`make handoff\`\`." ""
dict for {design database} $sources {
    lappend lines "Source of $design: $database (md5 [md5 $database])."
}
lappend lines "" ".. list-table::" "   :header-rows: 1" "" \
    "   * - file" "     - bytes" "     - md5" "     - level" "     - source"
foreach row $rows {
    lassign $row name size sum design database
    lappend lines "   * - $name" "     - $size" "     - $sum" "     - $design" "     - $database"
}
set file [open $output.new w]
puts $file [join $lines \n]
set notes [open $notes_path]
puts -nonewline $file \n[read $notes]
close $notes
close $file
file rename -force $output.new $output
