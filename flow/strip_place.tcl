# QUADRATIC SYSTEM
# Stamps as in Placement foundations, chapter 3 (Quadratic placement), section 3.4. Edges are {i j w} between
# movable cells, anchors {i w p} to a fixed pin at p, and each row of Q is a flat {column value ...} list.
proc quadratic_system {size edges anchors} {
    set b {}
    for {set i 0} {$i < $size} {incr i} {
        set entry($i,$i) 0.0
        set columns($i) [list $i]
        lappend b 0.0
    }

    foreach edge $edges {
        lassign $edge i j weight
        if {$i == $j} continue
        set entry($i,$i) [expr {$entry($i,$i) + $weight}]
        set entry($j,$j) [expr {$entry($j,$j) + $weight}]
        if {![info exists entry($i,$j)]} {
            set entry($i,$j) 0.0
            set entry($j,$i) 0.0
            lappend columns($i) $j
            lappend columns($j) $i
        }
        set entry($i,$j) [expr {$entry($i,$j) - $weight}]
        set entry($j,$i) [expr {$entry($j,$i) - $weight}]
    }

    foreach anchor $anchors {
        lassign $anchor i weight position
        set entry($i,$i) [expr {$entry($i,$i) + $weight}]
        lset b $i [expr {[lindex $b $i] + $weight * $position}]
    }

    set rows {}
    for {set i 0} {$i < $size} {incr i} {
        set row {}
        foreach j [lsort -integer $columns($i)] {
            lappend row $j $entry($i,$j)
        }
        lappend rows $row
    }
    return [list $rows $b]
}

# Cells with no chain of edges to an anchor, which make Q singular (Placement foundations, chapter 3,
# section 3.7)
proc floating_cells {size edges anchors} {
    for {set i 0} {$i < $size} {incr i} {
        set neighbours($i) {}
    }
    foreach edge $edges {
        lassign $edge i j
        lappend neighbours($i) $j
        lappend neighbours($j) $i
    }

    set queue {}
    foreach anchor $anchors {
        set i [lindex $anchor 0]
        if {![info exists reached($i)]} {
            set reached($i) 1
            lappend queue $i
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue i]
        foreach j $neighbours($i) {
            if {![info exists reached($j)]} {
                set reached($j) 1
                lappend queue $j
            }
        }
    }

    set floating {}
    for {set i 0} {$i < $size} {incr i} {
        if {![info exists reached($i)]} {
            lappend floating $i
        }
    }
    return $floating
}

proc matrix_product {rows vector} {
    set product {}
    foreach row $rows {
        set sum 0.0
        foreach {j value} $row {
            set sum [expr {$sum + $value * [lindex $vector $j]}]
        }
        lappend product $sum
    }
    return $product
}

proc dot_product {a b} {
    set sum 0.0
    foreach u $a v $b {
        set sum [expr {$sum + $u * $v}]
    }
    return $sum
}

# Jacobi-preconditioned conjugate gradient, to a residual of tolerance times the norm of b
proc conjugate_gradient {rows b start tolerance {limit 0}} {
    set size [llength $b]
    if {$limit == 0} {
        set limit [expr {10 * $size + 100}]
    }

    set inverse {}
    set index 0
    foreach row $rows {
        set diagonal 0.0
        foreach {j value} $row {
            if {$j == $index} {
                set diagonal $value
            }
        }
        if {$diagonal <= 0.0} {
            error "conjugate gradient: row $index has no positive diagonal entry"
        }
        lappend inverse [expr {1.0 / $diagonal}]
        incr index
    }

    set x $start
    set b_norm [expr {sqrt([dot_product $b $b])}]
    if {$b_norm == 0.0} {
        return [list [lrepeat $size 0.0] 0 0.0]
    }
    set r [lmap bi $b qi [matrix_product $rows $x] {expr {$bi - $qi}}]
    set z [lmap ri $r mi $inverse {expr {$ri * $mi}}]
    set p $z
    set rz [dot_product $r $z]

    for {set iteration 0} {$iteration <= $limit} {incr iteration} {
        set r_norm [expr {sqrt([dot_product $r $r])}]
        if {$r_norm <= $tolerance * $b_norm} {
            return [list $x $iteration [expr {$r_norm / $b_norm}]]
        }

        set qp [matrix_product $rows $p]
        set alpha [expr {$rz / [dot_product $p $qp]}]
        set x [lmap xi $x pi $p {expr {$xi + $alpha * $pi}}]
        set r [lmap ri $r qi $qp {expr {$ri - $alpha * $qi}}]

        set z [lmap ri $r mi $inverse {expr {$ri * $mi}}]
        set rz_next [dot_product $r $z]
        set beta [expr {$rz_next / $rz}]
        set p [lmap zi $z pi $p {expr {$zi + $beta * $pi}}]
        set rz $rz_next
    }
    error "conjugate gradient: residual [expr {$r_norm / $b_norm}] after $limit iterations, tolerance $tolerance"
}

proc solve_quadratic {size edges anchors {start {}} {tolerance 1e-9}} {
    set floating [floating_cells $size $edges $anchors]
    if {[llength $floating]} {
        error "quadratic placement: cells $floating have no path to a fixed pin"
    }
    if {$start eq ""} {
        set start [lrepeat $size 0.0]
    }
    lassign [quadratic_system $size $edges $anchors] rows b
    return [conjugate_gradient $rows $b $start $tolerance]
}

# PLACEROW
# Abacus, chapter 2 (PlaceRow: one row as a quadratic program). Cells come as {wish width weight} in order of
# wish. Each cluster is {first_cell e_c q_c w_c x_c}, built cell by cell as in section 2.4 and placed by
# equation (5) inside [left, right].
proc place_row {cells left right} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 1]}]
    }
    if {$total > $right - $left} {
        error "place_row: cells of total width $total do not fit in \[$left, $right\]"
    }

    set clusters {}
    set index 0
    foreach cell $cells {
        lassign $cell wish width weight
        set last [lindex $clusters end]
        if {![llength $clusters] || [lindex $last 4] + [lindex $last 3] <= $wish} {
            lappend clusters [list $index $weight [expr {$weight * $wish}] $width 0.0]
        } else {
            lassign $last first e q w
            lset clusters end [list $first [expr {$e + $weight}] [expr {$q + $weight * ($wish - $w)}] \
                [expr {$w + $width}] 0.0]
        }
        set clusters [collapse_clusters $clusters $left $right]
        incr index
    }

    set positions {}
    foreach cluster $clusters next [lrange $clusters 1 end] {
        lassign $cluster first e q w x
        set last [expr {$next eq "" ? [llength $cells] - 1 : [lindex $next 0] - 1}]
        foreach cell [lrange $cells $first $last] {
            lappend positions $x
            set x [expr {$x + [lindex $cell 1]}]
        }
    }
    return $positions
}

proc collapse_clusters {clusters left right} {
    while 1 {
        lassign [lindex $clusters end] first e q w
        set x [expr {min(max(double($q) / $e, $left), $right - $w)}]
        lset clusters end 4 $x
        if {[llength $clusters] < 2} break
        lassign [lindex $clusters end-1] previous_first previous_e previous_q previous_w previous_x
        if {$previous_x + $previous_w <= $x} break
        set clusters [lreplace $clusters end-1 end [list $previous_first [expr {$previous_e + $e}] \
            [expr {$previous_q + $q - $e * $previous_w}] [expr {$previous_w + $w}] $previous_x]]
    }
    return $clusters
}

# Positions snapped to the site grid from the left end, and their weighted squared displacement
proc row_trial {cells left right site} {
    set positions {}
    set cost 0.0
    foreach x [place_row $cells $left $right] cell $cells {
        lassign $cell wish width weight
        set snapped [expr {$left + round(($x - $left) / double($site)) * $site}]
        lappend positions $snapped
        set cost [expr {$cost + $weight * ($snapped - $wish) ** 2}]
    }
    return [list $positions $cost]
}

# QUADRATIC PLACEMENT ON THE DATABASE
proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list $x $y]
}

proc bterm_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc quadratic_place {instances top_edge {max_pins 32} {tolerance 1e-9}} {
    set block [ord::get_db_block]

    # MOVABLE CELLS
    set size 0
    set start_x {}
    set start_y {}
    foreach inst $instances {
        set index([$inst getName]) $size
        set box [$inst getBBox]
        lappend start_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend start_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        incr size
    }

    # NETS AS CLIQUES
    # A movable cell counts as a point at its centre. Nets of more than max_pins pins (scan enable, reset
    # trees) are left out, because their cliques would pull every cell on them into one spot.
    foreach inst $instances {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set nets([$net getName]) $net
            }
        }
    }
    set edges {}
    set anchors_x {}
    set anchors_y {}
    set large_nets 0
    foreach name [lsort [array names nets]] {
        set net $nets($name)
        if {[$net getSigType] in {POWER GROUND}} continue
        set iterms [$net getITerms]
        set bterms [$net getBTerms]
        set pins [expr {[llength $iterms] + [llength $bterms]}]
        if {$pins > $max_pins} {
            incr large_nets
            continue
        }
        if {$pins < 2} continue
        set weight [expr {1.0 / ($pins - 1)}]

        set movable {}
        set fixed {}
        foreach iterm $iterms {
            set inst_name [[$iterm getInst] getName]
            if {[info exists index($inst_name)]} {
                lappend movable $index($inst_name)
            } else {
                lappend fixed [iterm_point $iterm]
            }
        }
        foreach bterm $bterms {
            lappend fixed [bterm_point $bterm]
        }

        foreach i $movable {
            foreach point $fixed {
                lassign $point x y
                lappend anchors_x [list $i $weight $x]
                lappend anchors_y [list $i $weight $y]
            }
        }
        set count [llength $movable]
        for {set a 0} {$a < $count} {incr a} {
            for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                if {[lindex $movable $a] != [lindex $movable $b]} {
                    lappend edges [list [lindex $movable $a] [lindex $movable $b] $weight]
                }
            }
        }
    }

    # ANCHORING
    set floating [floating_cells $size $edges $anchors_x]
    if {[llength $floating]} {
        set names [lmap i $floating {[lindex $instances $i] getName}]
        error "quadratic_place: [llength $floating] cells have no path to a fixed pin: [lrange $names 0 19]"
    }

    # SOLVE X AND Y
    # Same Q for both (Placement foundations, chapter 3, section 3.3)
    lassign [quadratic_system $size $edges $anchors_x] rows b_x
    lassign [quadratic_system $size $edges $anchors_y] rows b_y
    lassign [conjugate_gradient $rows $b_x $start_x $tolerance] solution_x iterations_x residual_x
    lassign [conjugate_gradient $rows $b_y $start_y $tolerance] solution_y iterations_y residual_y
    puts [format "quadratic_place: %d cells, %d edges, %d anchors, %d nets over %d pins left out" \
        $size [llength $edges] [llength $anchors_x] $large_nets $max_pins]
    puts [format "quadratic_place: x in %d iterations (residual %.1e), y in %d (%.1e), tolerance %.0e" \
        $iterations_x $residual_x $iterations_y $residual_y $tolerance]

    # CLAMP INTO THE CORE
    set core [$block getCoreArea]
    set targets [dict create]
    foreach inst $instances x $solution_x y $solution_y {
        set master [$inst getMaster]
        set half_width [expr {[$master getWidth] / 2.0}]
        set half_height [expr {[$master getHeight] / 2.0}]
        set x [expr {min(max($x, [$core xMin] + $half_width), [$core xMax] - $half_width)}]
        set y [expr {min(max($y, [$core yMin] + $half_height), $top_edge - $half_height)}]
        dict set targets [$inst getName] [list $x $y]
    }
    return $targets
}

# ABACUS LEGALIZATION
# Sub-segments run between cells that must stay (FIRM, LOCKED or not PLACED, such as the clock tree and the
# macros). The PLACED cells in them keep their revision A position as wish and weigh more than a new cell,
# so that the new cell rather than its neighbours takes the displacement.
proc abacus_legalize {targets top_edge {neighbour_weight 10.0}} {
    set block [ord::get_db_block]
    set new_weight 1.0

    # ROW SEGMENTS BELOW THE TOP EDGE
    set site 0
    set row_height 0
    foreach row [$block getRows] {
        if {[$row getDirection] ne "HORIZONTAL"} continue
        set row_site [$row getSite]
        lassign [$row getOrigin] left y
        if {$y + [$row_site getHeight] > $top_edge} continue
        if {$site == 0} {
            set site [$row getSpacing]
            set row_height [$row_site getHeight]
        } elseif {[$row getSpacing] != $site || [$row_site getHeight] != $row_height} {
            error "abacus_legalize: row [$row getName] has another site than the first row"
        }
        lappend segments($y) [list $left [expr {$left + [$row getSiteCount] * $site}] [$row getOrient]]
    }
    if {$site == 0} {
        error "abacus_legalize: no row below $top_edge"
    }
    set row_ys [lsort -integer [array names segments]]

    # CELLS BY ROW SEGMENT
    # Fillers must be removed beforehand, because as neighbours they would close every gap.
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $targets $name]} continue
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            error "abacus_legalize: filler $name is still placed"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_min y_min x_max y_max
        if {[info exists segments($y_min)] && $y_max - $y_min == $row_height} {
            set ys [list $y_min]
        } else {
            set ys {}
            foreach y $row_ys {
                if {$y < $y_max && $y + $row_height > $y_min} {
                    lappend ys $y
                }
            }
        }
        set movable [expr {[$inst getPlacementStatus] eq "PLACED" && [llength $ys] == 1
            && [lindex $ys 0] == $y_min && $y_max - $y_min == $row_height}]
        foreach y $ys {
            set number 0
            foreach segment $segments($y) {
                lassign $segment left right
                if {$x_min < $right && $x_max > $left} {
                    set fits [expr {$x_min >= $left && $x_max <= $right}]
                    set width [expr {$x_max - $x_min}]
                    lappend members($y,$number) [list $x_min $width [expr {$movable && $fits}] $name]
                }
                incr number
            }
        }
    }

    # SUB-SEGMENTS
    set count 0
    foreach y $row_ys {
        set row_subsegments($y) {}
        set number 0
        foreach segment $segments($y) {
            lassign $segment origin right orient
            set cursor $origin
            set cells {}
            set used 0
            set in_segment {}
            if {[info exists members($y,$number)]} {
                set in_segment [lsort -integer -index 0 $members($y,$number)]
            }
            lappend in_segment [list $right 0 0 ""]
            foreach member $in_segment {
                lassign $member x_min width movable name
                if {$movable} {
                    lappend cells [list $x_min $width $neighbour_weight $name]
                    incr used $width
                    continue
                }
                set end [expr {$origin + (($x_min - $origin) / $site) * $site}]
                if {$end > $cursor} {
                    set sub_left($count) $cursor
                    set sub_right($count) $end
                    set sub_y($count) $y
                    set sub_orient($count) $orient
                    set sub_cells($count) $cells
                    set sub_used($count) $used
                    set sub_cost($count) 0.0
                    lappend row_subsegments($y) $count
                    incr count
                }
                set cells {}
                set used 0
                set start [expr {$origin + (($x_min + $width - $origin + $site - 1) / $site) * $site}]
                set cursor [expr {max($cursor, $start)}]
            }
            incr number
        }
    }
    puts "abacus_legalize: [llength $row_ys] row positions, $count sub-segments below $top_edge"

    # CELLS IN ORDER OF TARGET X
    set order {}
    dict for {name centre} $targets {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        if {[$master getHeight] != $row_height} {
            error "abacus_legalize: $name is not one row high"
        }
        set width [expr {(([$master getWidth] + $site - 1) / $site) * $site}]
        lassign $centre x y
        lappend order [list [expr {$x - [$master getWidth] / 2.0}] [expr {$y - $row_height / 2.0}] $width $name]
    }
    set order [lsort -real -index 0 $order]

    set failed {}
    set trials 0
    foreach cell $order {
        lassign $cell target_x target_y width name
        set best ""
        set best_cost Inf

        # Rows are tried outwards from the target until the vertical displacement alone costs more than the
        # best trial. A trial costs what PlaceRow adds to its sub-segment, so that shifts left there by
        # earlier cells are not charged again.
        set below [lsearch -sorted -integer -bisect $row_ys [expr {int(floor($target_y))}]]
        set above [expr {$below + 1}]
        while {$below >= 0 || $above < [llength $row_ys]} {
            set dy_below [expr {$below >= 0 ? abs($target_y - [lindex $row_ys $below]) : Inf}]
            set dy_above [expr {$above < [llength $row_ys] ? abs([lindex $row_ys $above] - $target_y) : Inf}]
            if {$dy_below <= $dy_above} {
                set y [lindex $row_ys $below]
                set dy $dy_below
                incr below -1
            } else {
                set y [lindex $row_ys $above]
                set dy $dy_above
                incr above
            }
            set vertical [expr {$new_weight * $dy * $dy}]
            if {$vertical >= $best_cost} break

            foreach id $row_subsegments($y) {
                set left $sub_left($id)
                set right $sub_right($id)
                if {$right - $left - $sub_used($id) < $width} continue
                set dx [expr {max($left - $target_x, $target_x + $width - $right, 0.0)}]
                if {$vertical + $new_weight * $dx * $dx >= $best_cost} continue

                set cells $sub_cells($id)
                set at [expr {[lsearch -sorted -real -index 0 -bisect $cells $target_x] + 1}]
                set cells [linsert $cells $at [list $target_x $width $new_weight $name]]
                lassign [row_trial $cells $left $right $site] positions cost
                incr trials
                set added [expr {$cost - $sub_cost($id) + $vertical}]
                if {$added < $best_cost} {
                    set best_cost $added
                    set best [list $id $cells $positions $cost]
                }
            }
        }

        if {$best eq ""} {
            lappend failed $name
            continue
        }
        lassign $best id cells positions cost
        set sub_cells($id) $cells
        set sub_positions($id) $positions
        set sub_cost($id) $cost
        incr sub_used($id) $width
        set touched($id) 1
    }
    if {[llength $failed]} {
        error "abacus_legalize: no room for [llength $failed] cells: [lrange $failed 0 19]"
    }

    # WRITE BACK
    set moved 0
    set largest 0.0
    set total 0.0
    foreach id [array names touched] {
        set y $sub_y($id)
        foreach cell $sub_cells($id) x $sub_positions($id) {
            lassign $cell wish width weight name
            set inst [$block findInst $name]
            set x [expr {int($x)}]
            if {[dict exists $targets $name]} {
                # The orientation goes first, because setOrient keeps the origin and would lift an MX cell
                # by one row.
                $inst setOrient $sub_orient($id)
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lassign [dict get $targets $name] centre_x centre_y
                set master [$inst getMaster]
                set distance [expr {hypot($x + [$master getWidth] / 2.0 - $centre_x,
                    $y + [$master getHeight] / 2.0 - $centre_y)}]
                set largest [expr {max($largest, $distance)}]
                set total [expr {$total + $distance}]
            } elseif {$x != $wish} {
                $inst setLocation $x $y
                incr moved
            }
        }
    }

    set dbu [$block getDbUnitsPerMicron]
    set placed [dict size $targets]
    set result [dict create placed $placed moved $moved trials $trials \
        largest [expr {$largest / $dbu}] mean [expr {$placed ? $total / $placed / $dbu : 0.0}]]
    puts [format "abacus_legalize: %d cells placed, %d cells already placed moved, %d trials" $placed $moved $trials]
    puts [format "abacus_legalize: displacement from target %.2f um largest, %.2f um mean" \
        [dict get $result largest] [dict get $result mean]]
    return $result
}
