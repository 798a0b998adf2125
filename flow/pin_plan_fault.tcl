# Writes copies of the pin stage's DEF as bad inputs for the pin plan
# check: in the first one pin lies one track further along its edge, in the
# second it is gone.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set name $::env(MOVED_PIN)

set bterm [$block findBTerm $name]
if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    error "fault: $name has no pin in $::env(DEF)"
}
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [$box getTechLayer]
set step [expr {[$layer getDirection] eq "HORIZONTAL" ? [$layer getPitchY] : [$layer getPitchX]}]
lassign [expr {[$layer getDirection] eq "HORIZONTAL" ? [list 0 $step] : [list $step 0]}] dx dy
set status [$old getPlacementStatus]
set new [odb::dbBPin_create $bterm]
odb::dbBox_create $new $layer [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
$new setPlacementStatus $status
odb::dbBPin_destroy $old
write_def $::env(FAULT)/moved.def

odb::dbBTerm_destroy $bterm
write_def $::env(FAULT)/missing.def
