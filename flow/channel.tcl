# key channel: the space between the key banks' pin edges

proc channel_box {} {
    set block [ord::get_db_block]
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} { return [$blockage getBBox] }
    }
    error "channel: no soft blockage over the key channel"
}

proc is_key_pin {iterm} {
    set inst [$iterm getInst]
    expr {[[$inst getMaster] isBlock] && [regexp {(?:^|[^a-z])rk[0-3](?:[^0-9]|$)} [$inst getName]]}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|dlygate)} [[$inst getMaster] getName]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

# Cells that belong to the key banks: those that drive only bank pins and
# other such cells, and the repeaters strung after the banks' outputs.
proc bank_cells {} {
    set block [ord::get_db_block]
    set cells [dict create]
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set driver ""
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
            }
            if {$driver eq "" || ![llength $loads] || [llength [$net getBTerms]]} continue

            # read side
            if {[is_key_pin $driver] || [dict exists $cells [[$driver getInst] getName]]} {
                foreach load $loads {
                    set inst [$load getInst]
                    if {[is_repeater $inst] && ![dict exists $cells [$inst getName]]} {
                        dict set cells [$inst getName] 1
                        set changed 1
                    }
                }
            }

            # write side
            set inst [$driver getInst]
            if {[dict exists $cells [$inst getName]] || [[$inst getMaster] isBlock]} continue
            set all 1
            foreach load $loads {
                if {![is_key_pin $load] && ![dict exists $cells [[$load getInst] getName]]} { set all 0; break }
            }
            if {$all} {
                dict set cells [$inst getName] 1
                set changed 1
            }
        }
    }
    return $cells
}

proc in_box {inst box} {
    set ibox [$inst getBBox]
    set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
    set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
    expr {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]}
}

# Legalization with the channel fenced for the bank cells. Cells of other
# nets that repair or the tree leave in it are moved out, because their wires
# would leave by the channel's ends at several times their length. The fence
# stands only while cells are legalized: repair places its new cells legally
# at once, and would push the banks' own repeaters out of a standing fence.
proc legalize_outside_channel {} {
    set block [ord::get_db_block]
    set box [channel_box]
    set region [odb::dbRegion_create $block key_channel]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set group [odb::dbGroup_create $region key_channel]
    set cells [bank_cells]
    set members 0
    set strangers 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || ![in_box $inst $box]} continue
        if {[dict exists $cells [$inst getName]]} {
            $group addInst $inst
            incr members
        } else {
            incr strangers
        }
    }
    puts "channel: $members bank cells kept, $strangers other cells moved out"
    detailed_placement
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
