set scan_chains(clk_core) {0 1 2 3 4 5 6 7}
set scan_chains(clk_fabric) {8}
set scan_band 40.0

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# data pins read from a net, through buffers and inverters, leaving out scan
# inputs; timing-driven placement puts inverter pairs on long nets, such as
# the one between the two stages of rst_core_n's synchronizer
proc functional_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} { lappend found port }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_inv* $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] ni {SCD}} {
                lappend found $iterm
            }
        }
    }
    return $found
}

# the clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc stitch_scan_chains {block} {
    set dbu [$block getDbUnitsPerMicron]

    # scan flops by clock
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {![info exists ::scan_chains($root)]} { error "scan: [$inst getName] is clocked from '$root'" }
        dict lappend flops $root $inst
    }

    # A flop whose output feeds nothing but the D pin of one other flop goes
    # straight ahead of that flop, so that its output never reaches another
    # chain member or a scan output. This keeps every synchronizer stage
    # feeding its next stage alone.
    set follower {}
    set taken {}
    dict for {root insts} $flops {
        foreach inst $insts {
            set readers [functional_loads [[$inst findITerm Q] getNet]]
            if {[llength $readers] != 1} continue
            set reader [lindex $readers 0]
            if {$reader eq "port"} continue
            set next [$reader getInst]
            if {$next eq $inst || [[$reader getMTerm] getName] ne "D"} continue
            if {![string match sg13g2_sdf* [[$next getMaster] getName]] || [dict exists $taken $next]} continue
            if {[clock_root [[$next findITerm CLK] getNet]] ne $root} continue
            dict set follower $inst $next
            dict set taken $next 1
        }
    }

    dict for {root insts} $flops {
        # units in serpentine order
        set units {}
        set heads [lmap inst $insts { if {[dict exists $taken $inst]} continue; set inst }]
        foreach inst $heads {
            set unit [list $inst]
            set last $inst
            while {[dict exists $follower $last]} {
                set last [dict get $follower $last]
                lappend unit $last
            }
            lassign [$inst getLocation] x y
            set band [expr {int($y / ($::scan_band * $dbu))}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend units [list $band $along $unit]
        }
        set units [lsort -integer -index 1 $units]
        set units [lsort -integer -index 0 $units]

        # chains of even length, one unit apart at most
        set chains $::scan_chains($root)
        set total [llength $insts]
        set index 0
        set done 0
        foreach chain $chains {
            set goal [expr {round(double($total) * ($index + 1) / [llength $chains])}]
            set members {}
            while {$done < $goal && [llength $units]} {
                set unit [lindex [lindex $units 0] 2]
                set units [lrange $units 1 end]
                lappend members {*}$unit
                incr done [llength $unit]
            }
            connect_chain $block $chain $members
            puts "scan: chain $chain in $root, [llength $members] flops"
            incr index
        }
    }
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc connect_chain {block chain members} {
    set source [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
        set input [$inst findITerm SCD]
        $input disconnect
        $input connect $source
        set source [[$inst findITerm Q] getNet]
    }

    # the scan output leaves its tie cell for the last flop of the chain
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {![llength [$old getBTerms]]} {
            set loads [lmap iterm [$old getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
            if {![llength $loads]} {
                foreach iterm [$old getITerms] {
                    set tie [$iterm getInst]
                    if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $port connect $source
}
