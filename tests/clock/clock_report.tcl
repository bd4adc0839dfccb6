source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [setting CTS_DB build/flow/cts.odb]
set corner [setting CORNER slow]
set limit_insertion [setting LIMIT_INSERTION 3.0]
set limit_skew [setting LIMIT_SKEW 0.6]
set limit_slew [setting LIMIT_SLEW 0.150]
set macro_clock_pins {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

proc fail {message} {
    puts "FAIL clock $::corner: $message"
    exit 1
}

# DESIGN
# One corner is loaded a session, because with both loaded an arrival reads the worse of the two. The
# typical corner is loaded only here, for the clock-pin slew limit that holds at typical.
set typical_suffix typ_1p20V_25C
set lib_files(typ) [list $platform/lib/sg13g2_stdcell_$typical_suffix.lib]
foreach master $macro_masters {
    lappend lib_files(typ) $sram_views/lib/${master}_$typical_suffix.lib
}
if {$corner ni [concat [dict keys $corner_suffix] typ]} {
    fail "no corner named $corner"
}
if {![file exists $database]} {
    fail "no database at $database"
}
if {[catch {
    read_lef $tech_lef
    foreach lef $lef_files {
        read_lef $lef
    }
    foreach lib $lib_files($corner) {
        read_liberty $lib
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
} message]} {
    fail "cannot load $database: $message"
}

# PARASITICS
# A routed database is extracted as sign-off extracts it, by the flow's own extraction in a session of its own,
# and its capacitance is scaled for the corner as in the flow's settings. The typical corner keeps the nominal
# value. The nominal SPEF is kept beside the database's checksum, so that the other corners reuse it. A
# database without wires gets the placement estimate.
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
set build [setting CLOCK_BUILD build/clock]
if {[catch {
    if {$routed_nets > 0} {
        file mkdir $build
        set nominal $build/nominal.spef
        set checksum [lindex [exec sha256sum $database] 0]
        set kept ""
        if {[file exists $nominal] && [file exists $nominal.sha256]} {
            set channel [open $nominal.sha256]
            set kept [string trim [read $channel]]
            close $channel
        }
        if {$kept ne $checksum} {
            file delete -force $nominal $nominal.sha256
            exec env EXTRACT_DB=$database EXTRACT_SPEF=$nominal.part THREADS=[setting THREADS 4] \
                openroad -no_init -no_splash -exit -log $build/extract.log flow/extract.tcl > /dev/null
            file rename -force $nominal.part $nominal
            set channel [open $nominal.sha256 w]
            puts $channel $checksum
            close $channel
        }

        set scale 1.0
        if {[dict exists $extraction_scale $corner]} {
            set scale [dict get $extraction_scale $corner]
        }
        set channel [open $nominal]
        set text [read $channel]
        close $channel
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
            error "$nominal has no capacitance unit of 1 PF"
        }
        set spef $build/$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel $text
        close $channel
        read_spef $spef
        set parasitics "extracted from $routed_nets routed nets as sign-off extracts them, capacitance scaled by $scale"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement, no net is routed"
    }
} message]} {
    fail "no parasitics for $database: $message"
}

# SINKS
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_masters} {
        lappend sinks $pin
    }
}
set registers [llength $sinks]
set macros 0
foreach master $macro_masters {
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
        incr macros
        set found 0
        foreach name $macro_clock_pins {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {$pin ne ""} {
                lappend sinks $pin
                incr found
            }
        }
        if {$found == 0} {
            fail "[get_full_name $cell] has none of $macro_clock_pins"
        }
    }
}
if {$registers == 0 || $macros != 10} {
    fail "found $registers register clock pins and $macros macros, expected registers and 10 macros"
}

# INSERTION
# Insertion is the late rising arrival at the sink with the constraints' derates, since the tree runs on the
# rising edge.
set earliest {}
set latest {}
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival eq "INF" || $arrival eq "-INF"} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
        set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
        set latest [list $arrival [get_full_name $pin]]
    }
}
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]

puts "clock $corner: $database, parasitics $parasitics"

# SLEW
set slowest {}
foreach pin $sinks {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
    }
    if {$slowest eq "" || $slew > [lindex $slowest 0]} {
        set slowest [list $slew [get_full_name $pin]]
    }
}

puts [format "clock %s: %d sinks (%d register clock pins, %d macro clock pins on %d macros)" \
    $corner [llength $sinks] $registers [expr {[llength $sinks] - $registers}] $macros]
puts [format "clock %s: smallest insertion %.3f ns at %s" $corner {*}$earliest]
puts [format "clock %s: largest insertion %.3f ns at %s" $corner {*}$latest]
puts [format "clock %s: skew %.3f ns" $corner $skew]
puts [format "clock %s: largest clock-pin slew %.3f ns at %s" $corner {*}$slowest]

# LIMITS
set failed 0
if {[lindex $latest 0] <= $limit_insertion} {
    puts [format "PASS clock %s insertion: %.3f ns at most, limit %.3f ns" $corner [lindex $latest 0] $limit_insertion]
} else {
    puts [format "FAIL clock %s insertion: %.3f ns at %s, limit %.3f ns" $corner {*}$latest $limit_insertion]
    set failed 1
}
if {$skew <= $limit_skew} {
    puts [format "PASS clock %s skew: %.3f ns, limit %.3f ns" $corner $skew $limit_skew]
} else {
    puts [format "FAIL clock %s skew: %.3f ns, limit %.3f ns" $corner $skew $limit_skew]
    set failed 1
}
if {$corner eq "typ"} {
    if {[lindex $slowest 0] <= $limit_slew} {
        puts [format "PASS clock %s slew: %.3f ns at most, limit %.3f ns" $corner [lindex $slowest 0] $limit_slew]
    } else {
        puts [format "FAIL clock %s slew: %.3f ns at %s, limit %.3f ns" $corner {*}$slowest $limit_slew]
        set failed 1
    }
}
exit $failed
