# CLOCK ROOT RULES
# The detailed router reads the pin vias of a routed net back without the taper of its non-default rule, so
# the first route of a session on a routed database found 2,707 false spacing markers at the pins of the 240
# clock roots that carry the tree builder's double-spacing rule, and kept them through three iterations. A
# stage that routes a routed database takes the rules off after loading it and puts them back before saving,
# so a clock root that the stage touches is routed again under the default rule.
proc clear_clock_rules {} {
    set rules [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            dict set rules [$net getName] $rule
            $net setNonDefaultRule NULL
        }
    }
    return $rules
}

proc restore_clock_rules {rules} {
    set block [ord::get_db_block]
    dict for {name rule} $rules {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
}
