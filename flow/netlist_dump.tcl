# Writes the loaded block's logic as plain lines for flow/eco_patch.py: each port with its net, then each
# instance with its master and the net of every signal pin. Supply pins, fill and diodes are left out.
proc dump_netlist {path} {
    set block [ord::get_db_block]
    set channel [open $path w]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $channel [list port [$bterm getName] [$bterm getIoType] [$net getName]]
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master] || $master eq "sg13g2_antennanp"} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
        puts $channel [list inst [$inst getName] $master $pins]
    }
    close $channel
}
