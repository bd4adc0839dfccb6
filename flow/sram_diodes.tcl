# SRAM INPUT ANTENNAS
# The SRAM views give each input's own wire inside the macro (ANTENNAMAXAREACAR on Metal2, up to 82), which
# check_antennas leaves out, so it passed an address net that read 231 against the kit's 200 in the GDS. Here
# that wire is added to the ratio that check_antennas finds for the pin, and an input above 70% of the limit,
# the share at which repair_antennas acts, gets another diode and a new route.
set sram_antenna_limit 200.0
set sram_antenna_threshold 140.0

proc sram_internal_ratios {} {
    global lef_files macro_masters
    set ratios [dict create]
    foreach lef $lef_files {
        set channel [open $lef]
        set master ""
        set pin ""
        foreach line [split [read $channel] \n] {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
                set master $name
            } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
                set pin $name
            } elseif {[regexp {^\s*ANTENNAMAXAREACAR\s+(\S+)\s+LAYER} $line -> value] && $master in $macro_masters} {
                set key $master/$pin
                if {![dict exists $ratios $key] || [dict get $ratios $key] < $value} {
                    dict set ratios $key $value
                }
            }
        }
        close $channel
    }
    foreach master $macro_masters {
        if {![llength [dict keys $ratios $master/*]]} {
            error "no ANTENNAMAXAREACAR for $master in the LEF files"
        }
    }
    return $ratios
}

# Inputs that a tie cell drives are left out, since the tie cell's drain protects them from Metal1 up.
proc sram_untied_inputs {} {
    set found {}
    foreach macro [macro_instances] {
        foreach iterm [$macro getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set tied 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                    set tied 1
                }
            }
            if {!$tied} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The largest cumulative ratio of the pin on a metal layer that no diode or driver joins yet, from the
# verbose report of check_antennas, plus the macro's own ratio.
proc sram_pin_ratio {iterm internal scratch} {
    set macro [$iterm getInst]
    set pin_name [[$iterm getMTerm] getName]
    set net_name [[$iterm getNet] getName]
    tee -quiet -variable ::sram_antenna_log [list check_antennas -net $net_name -verbose -report_file $scratch]
    set channel [open $scratch]
    set lines [split [read $channel] \n]
    close $channel
    set in_pin 0
    set layer ""
    set worst ""
    set cumulative ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set in_pin [expr {$name eq "[$macro getName]/$pin_name"}]
            set layer ""
            if {$in_pin} {
                set worst 0.0
            }
        } elseif {!$in_pin} {
            continue
        } elseif {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
            set cumulative ""
        } elseif {[regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value] && $cumulative eq ""} {
            set cumulative $value
        } elseif {[regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> required]} {
            if {[string match Metal* $layer] && $required <= $::sram_antenna_limit && $cumulative > $worst} {
                set worst $cumulative
            }
        }
    }
    if {$worst eq ""} {
        error "check_antennas gave no ratio for [$macro getName]/$pin_name on $net_name"
    }
    return [expr {$worst + $internal}]
}

# Writes every untied input's ratio to the report and returns the inputs above the threshold.
proc sram_antenna_faults {report} {
    global sram_antenna_threshold
    set internal [sram_internal_ratios]
    set scratch $report.net
    set channel [open $report w]
    set faults {}
    foreach iterm [sram_untied_inputs] {
        set net [$iterm getNet]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$net getWire] eq "NULL"} {
            error "$pin: net [$net getName] has no route"
        }
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        set own [expr {[dict exists $internal $key] ? [dict get $internal $key] : 0.0}]
        set ratio [sram_pin_ratio $iterm $own $scratch]
        puts $channel [format "%-40s %-12s %7.1f %7.1f" $pin [$net getName] $own $ratio]
        if {$ratio > $sram_antenna_threshold} {
            lappend faults $iterm
        }
    }
    close $channel
    file delete $scratch
    puts "SRAM inputs above a ratio of $sram_antenna_threshold: [llength $faults], see $report"
    return $faults
}

# A diode in the first row in front of each pin. On a routed design every other cell is locked while the diodes
# are legalized.
proc place_sram_diodes {iterms lock} {
    global pin_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set width [$master getWidth]
    set height [$master getHeight]
    set halo [expr {round($pin_halo * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^macro_diode_(\d+)$} [$inst getName] -> number] && $number >= $count} {
            set count [expr {$number + 1}]
        }
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {$lock && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set diodes {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - $halo - $height}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        set diode [odb::dbInst_create $block $master macro_diode_$count]
        $diode setLocation [expr {$x - $width / 2}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        lappend diodes $diode
        incr count
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return $diodes
}

# Three rounds at most, each followed by a detailed route, as for the other antenna repairs.
proc mend_sram_antennas {name} {
    global reports signal_layers
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    for {set round 1} {$round <= 3} {incr round} {
        set faults [sram_antenna_faults $reports/$name.sram_antennas.$round.rpt]
        if {![llength $faults]} {
            return 0
        }
        remove_fillers
        set_routing_layers -signal $signal_layers -clock Metal2-Metal5
        set_route_adjustments
        global_route -start_incremental
        set diodes [place_sram_diodes $faults 1]
        foreach iterm $faults diode $diodes {
            puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: diode [$diode getName] at [$diode getLocation]"
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion
        filler_placement $fill_cells
        global_connect
        detailed_route -output_drc $reports/$name.drc.rpt -verbose 1
    }
    set faults [sram_antenna_faults $reports/$name.sram_antennas.rpt]
    return [llength $faults]
}
