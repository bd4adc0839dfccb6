source flow/settings.tcl

# A standard cell of the start database counts as moved when the final database lacks it or holds it at
# another place or orientation. Fill cells are not counted.
proc cell_places {path} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set places [dict create]
    foreach inst [[[$database getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$master getName]]
    }
    odb::dbDatabase_destroy $database
    return $places
}

read_lef $tech_lef
foreach lef $lef_files {
    read_lef $lef
}
set start [cell_places $::env(START_DB)]
set final [cell_places $::env(FINAL_DB)]

set moved 0
set removed 0
set resized 0
set lines {}
dict for {name place} $start {
    if {![dict exists $final $name]} {
        incr removed
        lappend lines "$name removed"
        continue
    }
    set now [dict get $final $name]
    if {[lrange $now 0 1] ne [lrange $place 0 1]} {
        incr moved
        lappend lines "$name moved"
    }
    if {[lindex $now 2] ne [lindex $place 2]} {
        incr resized
    }
}
set added [expr {[dict size $final] - [dict size $start] + $removed}]

set channel [open $::env(REPORT) w]
puts $channel [format "%d of %d standard cells moved (%.2f%%), %d removed, %d resized, %d added" \
    [expr {$moved + $removed}] [dict size $start] [expr {100.0 * ($moved + $removed) / [dict size $start]}] \
    $removed $resized $added]
puts $channel [join $lines \n]
close $channel
puts [format "moved cells: %d of %d, written to %s" [expr {$moved + $removed}] [dict size $start] $::env(REPORT)]
