# gated clock groups kept to one side of the key island
# A clock gate whose registers stand north and south of the island (or beyond
# both of its ends) has a gated net that the router takes round the island, and
# those registers arrive late. Each such group, gate and registers, is bound to
# the half of the core that holds most of its registers, before the placement
# that the chains and repair follow.

proc island_box {block} {
    set box {}
    foreach inst [$block getInsts] {
        if {![regexp {^u_crypto\.u_key_store\.u_rk[0-3]\.u_macro$} [$inst getName]]} continue
        set bounds [$inst getBBox]
        if {![llength $box]} {
            set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
                [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
        }
    }
    if {![llength $box]} { error "clock sides: no key bank found" }
    return $box
}

proc gated_loads {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# loads by side: north or south within the island's span, west or east beyond it
proc load_sides {box gate} {
    lassign $box x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set sides {north 0 south 0 west 0 east 0}
    foreach iterm [gated_loads $gate] {
        lassign [[$iterm getInst] getLocation] x y
        if {$x < $x0} {
            dict incr sides west
        } elseif {$x > $x1} {
            dict incr sides east
        } else {
            dict incr sides [expr {$y >= $middle ? "north" : "south"}]
        }
    }
    return $sides
}

# ns: loads north and south of the island within its span, we: loads beyond
# both of its ends and on one side only
proc crossing {sides} {
    dict with sides {
        if {$north && $south} { return ns }
        if {$west && $east} { return we }
    }
    return ""
}

proc clock_gates {block} {
    lmap inst [$block getInsts] {
        expr {[string match sg13g2_*lgcp* [[$inst getMaster] getName]] ? $inst : [continue]}
    }
}

proc crossing_gates {block {kinds {ns we}}} {
    set box [island_box $block]
    lmap gate [clock_gates $block] {
        expr {[crossing [load_sides $box $gate]] in $kinds ? $gate : [continue]}
    }
}

# A group that straddles north and south keeps the side of most of its loads
# by height, one that reaches past both ends the side of most of its loads by
# x. The others are mirrored across the island, and the gate and all its loads
# are held through the next global placement, which would pull them back to
# their data.
proc bind_clock_sides {block} {
    lassign [island_box $block] x0 y0 x1 y1
    set core [$block getCoreArea]
    set middle [expr {($y0 + $y1) / 2}]
    set centre [expr {($x0 + $x1) / 2}]
    set bound 0
    set moved 0
    set held {}
    foreach gate [crossing_gates $block] {
        set kind [crossing [load_sides [list $x0 $y0 $x1 $y1] $gate]]
        set loads [lmap iterm [gated_loads $gate] { $iterm getInst }]
        set first {}
        set second {}
        foreach inst $loads {
            lassign [$inst getLocation] x y
            if {$kind eq "ns"} {
                if {$x < $x0 || $x > $x1} continue
                if {$y >= $middle} { lappend first $inst } else { lappend second $inst }
            } else {
                if {$x >= $x0 && $x <= $x1} continue
                if {$x < $centre} { lappend first $inst } else { lappend second $inst }
            }
        }
        set far [expr {[llength $first] >= [llength $second] ? $second : $first}]
        set to_first [expr {[llength $first] >= [llength $second]}]
        foreach inst $far {
            lassign [$inst getLocation] x y
            if {$kind eq "ns"} {
                set y [expr {$to_first ? $y1 + ($y0 - $y) : $y0 - ($y - $y1)}]
                set y [expr {max([$core yMin], min([$core yMax] - 4000, $y))}]
            } else {
                set x [expr {$to_first ? $x0 - ($x - $x1) : $x1 + ($x0 - $x)}]
                set x [expr {max([$core xMin], min([$core xMax] - 20000, $x))}]
            }
            $inst setLocation $x $y
        }
        foreach inst [concat $gate $loads] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
        incr moved [llength $far]
        incr bound
    }
    puts [format "clock sides: %d gated groups kept to one side of the key island, %d registers moved, %d cells held" \
        $bound $moved [llength $held]]
    return $held
}

proc release_clock_sides {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}
