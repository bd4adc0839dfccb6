source flow/settings.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_kit {} {
    global tech_lef lef_files lib_files
    read_lef $tech_lef
    foreach lef $lef_files {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib $lib_files($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

# A constraint that matches nothing is an error here, although the timer only warns about it.
proc read_constraints {mode} {
    set sdc constraints/$mode.sdc
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$failed} {
        error $result
    }
    set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $messages]
    if {$unmatched} {
        error "$sdc: $unmatched names match nothing"
    }
}

# The flow times the functional mode. Each mode is checked in a session of its own, as sign-off does.
proc load_stage {stage {mode func}} {
    global build
    read_kit
    read_db $build/$stage.odb
    read_constraints $mode
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb.part
    file rename -force $build/$stage.odb.part $build/$stage.odb
}

proc macro_instances {} {
    global macro_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            lappend found $inst
        }
    }
    return $found
}

# CHECKS
# Scan pins wait for the chains to be stitched after placement, so an unconnected one is no finding yet.
proc check_constraints {report} {
    sta::redirect_string_begin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    set findings [sta::redirect_string_end]

    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set endpoints [sta::redirect_string_end]
    set waiting 0
    foreach line [split $endpoints \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning:* $name]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {[llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
            incr waiting
        } else {
            append findings "unconstrained endpoint $name\n"
        }
    }

    set channel [open $report w]
    puts $channel "$waiting unconnected scan pins wait for stitching"
    puts -nonewline $channel $findings
    close $channel
    if {$findings ne ""} {
        puts $findings
        error "check_setup has findings, see $report"
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set errors {}
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend errors "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
            lappend errors "$name lies outside the die"
        }
        if {$x1 % $grid || $y1 % $grid} {
            lappend errors "$name at ($x1, $y1) is off the manufacturing grid"
        }
        foreach {other ox1 oy1 ox2 oy2} $boxes {
            if {$x1 < $ox2 && $ox1 < $x2 && $y1 < $oy2 && $oy1 < $y2} {
                lappend errors "$name overlaps $other"
            }
        }
        lappend boxes $name $x1 $y1 $x2 $y2
    }
    if {[llength $errors]} {
        error "illegal macros:\n[join $errors \n]"
    }
    puts "[expr {[llength $boxes] / 5}] macros lie inside the die, on the grid and apart"
}

# Each supply pin of a macro must be covered by a grid via, and every cell supply pin must be on a net.
proc via_bottom_layer {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return [[$via getBottomLayer] getName]
}

proc check_supplies {} {
    set block [ord::get_db_block]
    set vias [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        dict set vias [$net getName] {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] && [via_bottom_layer $box] eq "Metal4"} {
                    dict lappend vias [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set errors {}
    foreach inst [$block getInsts] {
        set is_macro [expr {[[$inst getMaster] getName] in $::macro_masters}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set pin "[$inst getName]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend errors "$pin is on no net"
                continue
            }
            if {!$is_macro} continue
            set reached 0
            foreach geometry [$iterm getGeometries] {
                set shape [lindex $geometry 1]
                foreach via [dict get $vias [$net getName]] {
                    lassign $via x1 y1 x2 y2
                    if {$x1 < [$shape xMax] && $x2 > [$shape xMin] && $y1 < [$shape yMax] && $y2 > [$shape yMin]} {
                        set reached 1
                        break
                    }
                }
                if {$reached} break
            }
            if {!$reached} {
                lappend errors "$pin has no via from the grid"
            }
        }
    }
    if {[llength $errors]} {
        error "unconnected supply pins:\n[join [lrange $errors 0 49] \n]"
    }
    puts "every supply pin is connected"
}

proc set_route_adjustments {} {
    global route_adjustments
    foreach {layer adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# EXTRACTION
# Writes the nominal SPEF of the loaded database to path, as flow/extract.tcl makes it in a session of its
# own, and reads it back for each corner with that corner's capacitance scale.
proc extract_routed {path} {
    global extraction_scale build
    set database [file rootname $path].extract.odb
    write_db $database
    exec env EXTRACT_DB=$database EXTRACT_SPEF=$path openroad -no_init -no_splash -exit \
        -threads $::env(THREADS) -log [file rootname $path].extract.log flow/extract.tcl > /dev/null
    file delete $database

    set channel [open $path]
    set nominal [read $channel]
    close $channel
    dict for {corner scale} $extraction_scale {
        set scaled [file rootname $path].$corner.spef
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" text]} {
            error "$path has no capacitance unit of 1 PF"
        }
        set channel [open $scaled w]
        puts -nonewline $channel $text
        close $channel
        read_spef -corner $corner $scaled
    }
}
