cd [file normalize [file join [file dirname [info script]] .. ..]]
source flow/strip_place.tcl

# PLACEROW
# Abacus, chapter 2 (PlaceRow: one row as a quadratic program): the abutting block of section 2.4 and
# exercises 2 and 3. Cells are {wish width weight}.
set placerow_cases {
    block_of_three {cells {{0 2 1} {1 2 1} {2 2 1}} left -100 right 100 expected {-1 1 3}}
    exercise_2 {cells {{10 4 1} {12 4 1}} left 0 right 100 expected {9 13}}
    exercise_3 {cells {{10 4 3} {12 4 1}} left 0 right 100 expected {9.5 13.5}}
}

# The block held at either end of its segment, a cell that clears its neighbour, and a cluster that grows
# into its predecessor and merges with it (left end -1/6).
dict set placerow_cases block_at_left_end {cells {{0 2 1} {1 2 1} {2 2 1}} left 0 right 8 expected {0 2 4}}
dict set placerow_cases block_at_right_end {cells {{0 2 1} {1 2 1} {2 2 1}} left -100 right 4 expected {-2 0 2}}
dict set placerow_cases separate_clusters {cells {{0 2 1} {1 2 1} {10 2 1}} left 0 right 100 expected {0 2 10}}
dict set placerow_cases merged_clusters {cells {{0 2 1} {2.5 2 1} {3 2 1}} left -100 right 100
    expected {-0.16666666666666666 1.8333333333333333 3.8333333333333333}}

# ROW TRIALS
# Snapped to a grid of 1. A new cell of weight 1 next to neighbours of weight 10 moves by one site, because
# the neighbour's share of the shift (1/11) rounds away. A pair of weights 2 and 1 shifts by one site each.
set trial_cases {
    heavy_neighbours {cells {{0 4 10} {3 2 1} {10 4 10}} left -20 right 20 site 1 expected {0 4 10} cost 1}
    shared_shift {cells {{0 4 2} {1 4 1}} left -20 right 20 site 1 expected {-1 3} cost 6}
    no_room {cells {{0 2 1} {1 2 1} {2 2 1}} left 0 right 5 site 1 error {do not fit}}
}

# QUADRATIC PLACEMENT
# Placement foundations, chapter 3 (Quadratic placement): the bead of section 3.1, the worked example of
# section 3.5 (Eq. 4, x = 31/21, 41/21, 17/7, 22/7) and exercises 1, 2 and 4. Edges are {i j weight},
# anchors {i weight position}.
set quadratic_cases {
    bead {size 1 edges {} anchors {{0 1 0} {0 2 6}} expected {4}}
    exercise_1 {size 1 edges {} anchors {{0 1 0} {0 2 6} {0 3 9}} expected {6.5}}
    exercise_2 {size 2 edges {{0 1 1}} anchors {{0 1 0} {1 2 9}} expected {3.6 7.2}
        rows {{0 2.0 1 -1.0} {0 -1.0 1 3.0}} b {0.0 18.0}}
    worked_example {size 4 edges {{0 1 1} {0 2 1} {1 2 1} {2 3 2}} anchors {{0 3 1.0} {3 4 3.5}}
        expected {1.4761904761904763 1.9523809523809523 2.4285714285714284 3.142857142857143}
        rows {{0 5.0 1 -1.0 2 -1.0} {0 -1.0 1 2.0 2 -1.0} {0 -1.0 1 -1.0 2 4.0 3 -2.0} {2 -2.0 3 6.0}}
        b {3.0 0.0 0.0 14.0}}
    exercise_4 {size 2 edges {{0 1 1}} anchors {} error {cells 0 1 have no path to a fixed pin}}
}

# A case file given on the command line is read last, so that it can change any case above.
if {$argc > 0} {
    source [lindex $argv 0]
}

# CHECKS
proc same {got expected tolerance} {
    if {[llength $got] != [llength $expected]} {
        return 0
    }
    foreach a $got b $expected {
        if {abs($a - $b) > $tolerance * max(1.0, abs($b))} {
            return 0
        }
    }
    return 1
}

proc numbers {values} {
    return [join [lmap value $values {format %.6g $value}] " "]
}

set cases 0
set failures 0
proc result {passed name got expected} {
    incr ::cases
    if {$passed} {
        puts "PASS $name: $got"
    } else {
        puts "FAIL $name: got $got, expected $expected"
        incr ::failures
    }
}

dict for {name case} $placerow_cases {
    set positions [place_row [dict get $case cells] [dict get $case left] [dict get $case right]]
    set expected [dict get $case expected]
    result [same $positions $expected 1e-9] "place_row $name" [numbers $positions] [numbers $expected]
}

dict for {name case} $trial_cases {
    set failed [catch {row_trial [dict get $case cells] [dict get $case left] [dict get $case right] \
        [dict get $case site]} outcome]
    if {[dict exists $case error]} {
        set wanted [dict get $case error]
        result [expr {$failed && [string match *$wanted* $outcome]}] "row_trial $name" \
            "\"$outcome\"" "an error with \"$wanted\""
        continue
    }
    if {$failed} {
        result 0 "row_trial $name" "\"$outcome\"" "no error"
        continue
    }
    lassign $outcome positions cost
    set expected [dict get $case expected]
    result [expr {[same $positions $expected 1e-9] && [same $cost [dict get $case cost] 1e-9]}] \
        "row_trial $name" "[numbers $positions] at cost [numbers $cost]" \
        "[numbers $expected] at cost [numbers [dict get $case cost]]"
}

dict for {name case} $quadratic_cases {
    set size [dict get $case size]
    set edges [dict get $case edges]
    set anchors [dict get $case anchors]
    if {[dict exists $case rows]} {
        lassign [quadratic_system $size $edges $anchors] rows b
        result [expr {$rows eq [dict get $case rows] && [same $b [dict get $case b] 1e-12]}] \
            "quadratic_system $name" "Q $rows, b [numbers $b]" "Q [dict get $case rows], b [numbers [dict get $case b]]"
    }
    set failed [catch {solve_quadratic $size $edges $anchors} outcome]
    if {[dict exists $case error]} {
        set wanted [dict get $case error]
        result [expr {$failed && [string match *$wanted* $outcome]}] "solve_quadratic $name" \
            "\"$outcome\"" "an error with \"$wanted\""
        continue
    }
    if {$failed} {
        result 0 "solve_quadratic $name" "\"$outcome\"" "no error"
        continue
    }
    lassign $outcome solution iterations residual
    set expected [dict get $case expected]
    result [same $solution $expected 1e-6] "solve_quadratic $name" \
        "[numbers $solution] in $iterations iterations" [numbers $expected]
}

if {$failures} {
    puts "FAIL strip_place: $failures of $cases cases"
    exit 1
}
puts "PASS strip_place: $cases cases"
