# one clock tree for each half of the core
# The tree builder puts a branch point where its loads centre. Over the key
# island that point falls inside the memories or the walled channel, and the
# buffer goes to the island's north or south edge, whichever is nearer, while
# its loads may lie on the other side. No tree wire crosses the island
# upright, because Metal4 is blocked over the memories, so such a net routes
# through the island's gap or round its ends. Down one branch the buffers fell
# to the edges in turn and four nets of one chain crossed the island; the
# registers below came out 0.72 ns after the mean. The clock's sinks are
# therefore split at the island's middle line, each half behind a buffer of its
# own west of the island, and the builder balances the two halves as it
# balances branches behind gates. A clock gate goes with most of its
# registers, since the builder moves a gate to them.
# Needs clock_sides.tcl (island_box).
proc split_clock_by_side {block port master} {
    lassign [island_box $block] x0 y0 x1 y1
    set middle [expr {($y0 + $y1) / 2}]
    set root [[$block findBTerm $port] getNet]
    set cell [[ord::get_db] findMaster $master]
    set sinks [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set nets {}
    set counts {north 0 south 0}
    foreach side {north south} {
        set inst [odb::dbInst_create $block $cell ${port}_${side}]
        set net [odb::dbNet_create $block ${port}_${side}_net]
        $net setSigType CLOCK
        [$inst findITerm A] connect $root
        [$inst findITerm X] connect $net
        set y [expr {$side eq "north" ? $y1 + 20000 : $y0 - 40000}]
        $inst setLocation [expr {$x0 - 60000}] $y
        $inst setPlacementStatus LOCKED
        dict set nets $side $net
    }

    foreach iterm $sinks {
        set inst [$iterm getInst]
        set gated [$inst findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
            set above 0
            set below 0
            foreach load [[$gated getNet] getITerms] {
                if {![$load isInputSignal]} continue
                lassign [[$load getInst] getLocation] x y
                if {$y >= $middle} { incr above } else { incr below }
            }
            set side [expr {$above >= $below ? "north" : "south"}]
        } else {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [$inst getLocation] x y }
            set side [expr {$y >= $middle ? "north" : "south"}]
        }
        $iterm disconnect
        $iterm connect [dict get $nets $side]
        dict incr counts $side
    }
    puts [format "clock halves: %s split at y %.1f um, %d sinks north, %d south" $port \
        [expr {$middle / 1000.0}] [dict get $counts north] [dict get $counts south]]
    return $nets
}
