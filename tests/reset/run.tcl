package require json

set root [file normalize [file join [file dirname [info script]] .. ..]]
cd $root

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts "FAIL reset: $message"
    exit 1
}

proc seconds_since {start} {
    return [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# OPTIONS
set netlist ""
set dropped_reset ""
set seeds {1 2 3 4}
set build build/reset
set design_file design.json
foreach {option value} $argv {
    switch -- $option {
        -design { set design_file $value }
        -netlist { set netlist $value }
        -drop_reset { set dropped_reset $value }
        -seeds { set seeds $value }
        -build { set build $value }
        default { fail "unknown option $option" }
    }
}
if {[llength $seeds] < 1} {
    fail "no seed given"
}
foreach tool {verilator timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on the path"
    }
}
if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file readable $liberty]} {
    fail "cannot read $liberty"
}
if {$netlist ne "" && ![file readable $netlist]} {
    fail "cannot read $netlist"
}

set design [json::json2dict [read_text $design_file]]
set bench [dict get $design bench]

# SOURCES
if {$netlist ne ""} {
    set label netlist
    set sources [list $netlist]
} else {
    set label rtl
    set sources [dict get $design files]
}
if {$dropped_reset ne ""} {
    set label ${label}_dropped_reset
}
set run $build/$label
file delete -force $run
file mkdir $run

# RESET REMOVED
# The bad input for this check is a copy of the RTL in which one register keeps its value through reset. The reset
# branch comes first in every process of the RTL, so the first assignment to the register is the one removed.
if {$dropped_reset ne "" && $netlist eq ""} {
    lassign [split $dropped_reset :] bad_file register
    set copied {}
    set removed ""
    foreach source $sources {
        if {[file tail $source] ne $bad_file} {
            lappend copied $source
            continue
        }
        set lines [split [read_text $source] \n]
        set index [lsearch -regexp $lines "^\\s*$register\\s*<="]
        if {$index >= 0} {
            set removed [string trim [lindex $lines $index]]
            set lines [lreplace $lines $index $index]
            puts "reset: removed line [expr {$index + 1}] of $source: $removed"
        }
        write_text $run/$bad_file [join $lines \n]
        lappend copied $run/$bad_file
    }
    if {$removed eq ""} {
        fail "no assignment to $register found in $bad_file"
    }
    set sources $copied
}

# In a netlist copy every flop of the register gets its reset pin tied high instead.
if {$dropped_reset ne "" && $netlist ne ""} {
    set copy $run/[file tail $netlist]
    set statements [split [read_text $netlist] \;]
    set tied {}
    set index 0
    foreach statement $statements {
        if {[regexp {^\s*sg13g2_s?df\w*\s+\\?(\S+)} $statement -> name]
                && ([string match "$dropped_reset\\\[*" $name] || [string match "$dropped_reset\$*" $name])
                && [regsub {\.RESET_B\([^()]*\)} $statement {.RESET_B(1'b1)} statement]} {
            lset statements $index $statement
            lappend tied $name
        }
        incr index
    }
    if {[llength $tied] == 0} {
        fail "no flop of $dropped_reset with a reset pin found in $netlist"
    }
    write_text $copy [join $statements \;]
    puts "reset: RESET_B tied high on [join $tied {, }] in $copy"
    set sources [list $copy]
}

# CELL MODELS
# The kit's Verilog models take their inputs through the delayed nets of timing checks, which Verilator does not
# drive, so every cell that the sources name is written here from its Liberty functions instead.
set used {}
foreach source $sources {
    foreach {match cell} [regexp -all -inline {(?:^|\n)\s*(sg13g2_\w+)\s+\\?\S+\s*\(} [read_text $source]] {
        dict set used $cell 1
    }
}

set cells [dict create]
set stack {}
set cell ""
set group ""
foreach line [split [read_text $liberty] \n] {
    set line [string trim $line]
    if {[regexp {^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$} $line -> kind name]} {
        lappend stack $kind
        set depth [llength $stack]
        if {$kind eq "cell" && $depth == 2} {
            set cell $name
            dict set cells $cell [dict create pins {} groups {}]
        } elseif {$depth == 3 && $cell ne ""} {
            set group [list $kind $name]
            if {$kind eq "pin"} {
                dict set cells $cell pins $name [dict create]
            } elseif {$kind in {ff latch}} {
                dict set cells $cell groups $group [dict create]
            }
        }
        continue
    }
    if {[string match "*\{" $line]} {
        lappend stack group
        continue
    }
    if {$line eq "\}"} {
        set stack [lrange $stack 0 end-1]
        if {[llength $stack] < 2} {
            set cell ""
        }
        continue
    }
    if {$cell eq "" || ![regexp {^(\w+)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
        continue
    }
    set depth [llength $stack]
    if {$depth == 2} {
        dict set cells $cell $key $value
    } elseif {$depth == 3 && [lindex $group 0] eq "pin"} {
        dict set cells $cell pins [lindex $group 1] $key $value
    } elseif {$depth == 3 && [lindex $group 0] in {ff latch}} {
        dict set cells $cell groups $group $key $value
    }
}

proc expression {text} {
    set text [string map {! ~ * & + | " " ""} $text]
    if {![regexp {^[\w~&|^()]+$} $text]} {
        fail "cannot read the Liberty function $text"
    }
    return [regsub -all {\m([01])\M} $text {1'b\1}]
}

set models {}
foreach cell [lsort [dict keys $used]] {
    if {![dict exists $cells $cell]} {
        fail "$cell is not in $liberty"
    }
    set pins [dict get $cells $cell pins]
    set inputs {}
    set outputs {}
    dict for {pin attributes} $pins {
        switch -- [dict get $attributes direction] {
            input { lappend inputs $pin }
            output { lappend outputs $pin }
        }
    }
    set body {}
    foreach pin $inputs {
        lappend body "  input $pin;"
    }
    foreach pin $outputs {
        lappend body "  output $pin;"
    }

    # Clock gates keep the enable in a latch that is open while the clock is low
    if {[dict exists $cells $cell clock_gating_integrated_cell]} {
        set style [dict get $cells $cell clock_gating_integrated_cell]
        if {![string match latch_posedge* $style]} {
            fail "$cell is a $style clock gate"
        }
        set clock ""
        dict for {pin attributes} $pins {
            if {[dict exists $attributes clock_gate_clock_pin]} {
                set clock $pin
            }
        }
        if {$clock eq ""} {
            fail "$cell has no clock pin"
        }
        set enables [lsearch -all -inline -not -exact $inputs $clock]
        lappend body "  reg int_GATE;" \
            "  always @($clock or [join $enables { or }])" \
            "    if (!$clock)" \
            "      int_GATE = [join $enables { | }];"
        foreach pin $outputs {
            lappend body "  assign $pin = [expression [dict get $pins $pin state_function]];"
        }
        lappend models "module $cell ([join [concat $outputs $inputs] {, }]);" {*}$body "endmodule" ""
        continue
    }

    dict for {group attributes} [dict get $cells $cell groups] {
        lassign $group kind states
        lassign [split $states ,] state inverse
        switch -- $kind {
            ff {
                set clock [dict get $attributes clocked_on]
                set edge posedge
                if {[regexp {^!(\w+)$} $clock -> clock]} {
                    set edge negedge
                }
                lappend body "  reg $state, $inverse;" \
                    "  wire next_state = [expression [dict get $attributes next_state]];"
                set events "$edge $clock"
                set branches {}
                if {[dict exists $attributes clear] && [dict exists $attributes preset]} {
                    set both_state [expr {[dict get $attributes clear_preset_var1] eq "H"}]
                    set both_inverse [expr {[dict get $attributes clear_preset_var2] eq "H"}]
                    lappend branches "if (clear && preset) begin $state <= 1'b$both_state; $inverse <= 1'b$both_inverse; end"
                }
                foreach {key value} {clear 0 preset 1} {
                    if {[dict exists $attributes $key]} {
                        lappend body "  wire $key = [expression [dict get $attributes $key]];"
                        append events " or posedge $key"
                        lappend branches "if ($key) begin $state <= 1'b$value; $inverse <= 1'b[expr {!$value}]; end"
                    }
                }
                lappend branches "begin $state <= next_state; $inverse <= ~next_state; end"
                lappend body "  always @($events)" "    [join $branches "\n    else "]"
            }
            latch {
                fail "$cell is a latch, which this check does not model"
            }
        }
    }
    foreach pin $outputs {
        if {![dict exists $pins $pin function]} {
            fail "$cell has no function for $pin"
        }
        lappend body "  assign $pin = [expression [dict get $pins $pin function]];"
    }
    lappend models "module $cell ([join [concat $outputs $inputs] {, }]);" {*}$body "endmodule" ""
}
set cell_models $run/cell_models.v
write_text $cell_models [join $models \n]
puts "reset: [dict size $used] cells modelled from [file tail $liberty] in $cell_models"

# MEMORY MODELS
# The bench's memory models read scan_mode by the upward name bistre_mcc.scan_mode. The flow may name a tie
# cell bistre_mcc, which then binds first in a netlist, so the copies here name the port from the top.
set top [dict get $bench top]
set memory_models {}
foreach macro [dict get $design macros] {
    set text [string map [list bistre_mcc.scan_mode $top.dut.scan_mode] [read_text tb/models/$macro.v]]
    write_text $run/$macro.v $text
    lappend memory_models $run/$macro.v
}

# BUILD
# Every variable without an initial value, the memories' arrays included, takes a value from the seed at time zero.
set defines {}
foreach define [dict get $bench defines] {
    lappend defines +define+$define
}
set compile_log $run/compile.log
set start [clock milliseconds]
set status [catch {
    exec verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique {*}$defines --top-module $top --Mdir $run/obj -o bench \
        $cell_models {*}$memory_models {*}$sources {*}[dict get $bench files] >& $compile_log
}]
if {$status || ![file executable $run/obj/bench]} {
    puts "FAIL reset: verilator stopped, see $compile_log"
    foreach line [lrange [split [read_text $compile_log] \n] 0 19] {
        puts "  $line"
    }
    exit 1
}
puts "reset: $label compiled in [seconds_since $start] s"

# MEMORY START STATE
# A short bench reads the first words of both memory models before any write, once for each of two seeds.
set memory_run $run/memory_start
file mkdir $memory_run
set start [clock milliseconds]
set status [catch {
    exec verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        --x-assign unique --x-initial unique --top-module memory_start_tb --Mdir $memory_run/obj -o memory_start \
        tests/reset/memory_start_tb.sv {*}$memory_models >& $memory_run/compile.log
}]
if {$status} {
    fail "verilator stopped on the memory start bench, see $memory_run/compile.log"
}
set words {}
foreach seed [lrange [concat $seeds [expr {[lindex $seeds 0] + 1}]] 0 1] {
    catch {exec $memory_run/obj/memory_start +verilator+rand+reset+2 +verilator+seed+$seed} output
    set read [regexp -all -inline {WORD \S+ \S+ [0-9a-f]+} $output]
    if {[llength $read] == 0} {
        fail "the memory start bench printed no word with seed $seed, see its output: [string range $output 0 200]"
    }
    lappend words $read
}
set count [llength [lindex $words 0]]
set zero 0
set same 0
foreach first [lindex $words 0] second [lindex $words 1] {
    if {[regexp {^WORD \S+ \S+ 0+$} $first]} {
        incr zero
    }
    if {$first eq $second} {
        incr same
    }
}
if {$zero > 0 || $same > 0} {
    fail "memory models do not start random: $zero of $count words zero, $same of $count equal under two seeds"
}
puts "reset: memory models start random, none of $count words zero or equal under two seeds ([seconds_since $start] s)"

# SIMULATION
# Seeds run four at a time. A run that hangs is stopped after ten minutes and then has no verdict.
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set start [clock milliseconds]
for {set index 0} {$index < [llength $seeds]} {incr index 4} {
    set channels {}
    foreach seed [lrange $seeds $index [expr {$index + 3}]] {
        set command [list timeout 600 $run/obj/bench +verilator+rand+reset+2 +verilator+seed+$seed +test=reset +period_ns=$period \
            +cases=[lindex [dict get $bench data] 0]/]
        lappend channels [open |[concat $command [list >& $run/seed$seed.log]] w]
    }
    foreach channel $channels {
        catch {close $channel}
    }
}
puts "reset: [llength $seeds] seeds simulated in [seconds_since $start] s"

set failures 0
foreach seed $seeds {
    set log $run/seed$seed.log
    set lines [split [read_text $log] \n]
    set first_error [lsearch -inline -regexp $lines {^ERROR|^%Error|BENCH FAIL}]
    set summary [lsearch -inline -regexp $lines {^test reset: .* resets, }]
    set verdict [lindex [lsearch -all -inline -regexp $lines {^BENCH (PASS|FAIL)}] end]
    set walltime ""
    regexp {walltime ([0-9.]+) s} [lsearch -inline $lines {*walltime*}] -> walltime
    if {$first_error eq "" && $verdict eq "BENCH PASS"} {
        puts "reset: $label seed $seed passed in $walltime s: [string range $summary 12 end]"
    } else {
        if {$first_error eq ""} {
            set first_error "no verdict from the bench"
        }
        puts "FAIL reset $label seed $seed: $first_error (log $log)"
        incr failures
    }
}
if {$failures > 0} {
    puts "FAIL reset $label: $failures of [llength $seeds] seeds"
    exit 1
}
puts "PASS reset $label: seeds [join $seeds {, }]"
