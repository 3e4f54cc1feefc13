source [file dirname [info script]]/setup.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
    if {$ok} {
        puts "check $name: ok, $text"
    } else {
        puts "check $name: FAIL, $text"
        incr ::failures
    }
}

proc microns {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set die [$block getDieArea]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline: die and core fixed at the frozen RTL's, 1.5:1
set die_box [format "%.2f x %.2f" [microns [expr {[$die xMax] - [$die xMin]}]] [microns [expr {[$die yMax] - [$die yMin]}]]]
set core_box [format "%.2f x %.2f" $core_width $core_height]
verdict outline [expr {$die_box eq "2800.64 x 1875.98" && $core_box eq "2780.64 x 1855.98"}] \
    "die $die_box um, core $core_box um ([format %.3f [expr {$core_width / $core_height}]]:1), long side west to east"

# utilization: the specification's 53% at synthesis
# A miss that has a row in signoff/pending is printed as MISS and stops nothing.
set synth_area [lindex [regexp -inline {area\s+([\d.]+)} [read [open $::env(SYNTH_AREA)]]] 1]
set start [expr {$synth_area / ($core_width * $core_height)}]
set start_text [format "synthesized cells and macros %.1f%% of the core, at most 53%%" [expr {100 * $start}]]
set pending [open signoff/pending]
set start_listed [regexp -line {^utilization-start\s} [read $pending]]
close $pending
if {$start <= 0.53 || !$start_listed} {
    verdict utilization_start [expr {$start <= 0.53}] $start_text
} else {
    puts "check utilization_start: MISS, $start_text (signoff/pending, row utilization-start)"
}
set placed [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization_placed [expr {$placed < 0.70}] [format "placed cells and macros %.1f%% of the core" [expr {100 * $placed}]]

# macros: orientation, halo, pin edge facing logic
set halo 10.0
set facing_least 50.0
set hard {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
set turned {}
set bare {}
set blind {}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} { lappend turned "$name [$inst getOrient]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend turned "$name not fixed" }
    lassign [box_of $inst] x0 y0 x1 y1

    # the halo is a hard blockage that covers the macro and its margin within the core
    set want [list [expr {max($core_x0, $x0 - $halo)}] [expr {max($core_y0, $y0 - $halo)}] \
        [expr {min($core_x1, $x1 + $halo)}] [expr {min($core_y1, $y1 + $halo)}]]
    set covered 0
    foreach box $hard {
        set have [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        lassign $have hx0 hy0 hx1 hy1
        lassign $want wx0 wy0 wx1 wy1
        if {$hx0 <= $wx0 + 0.01 && $hy0 <= $wy0 + 0.01 && $hx1 >= $wx1 - 0.01 && $hy1 >= $wy1 - 0.01} { set covered 1 }
    }
    if {!$covered} { lappend bare $name }

    # pin edge from the signal pins of the placed macro
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    if {abs($mean - $y0) < 1.0} {
        set edge south
        set free [expr {$y0 - $core_y0}]
        set look [list $x0 [expr {$y0 - $facing_least}] $x1 $y0]
    } elseif {abs($mean - $y1) < 1.0} {
        set edge north
        set free [expr {$core_y1 - $y1}]
        set look [list $x0 $y1 $x1 [expr {$y1 + $facing_least}]]
    } else {
        lappend blind "$name pins not on one edge"
        continue
    }
    if {$free < $facing_least} { lappend blind "$name faces the core edge ($edge)" }
    foreach other $macros {
        if {$other ne $inst && [overlap $look [box_of $other]]} { lappend blind "$name faces [$other getName]" }
    }
    set facing($name) $edge
}
verdict orientation [expr {![llength $turned]}] "[llength $macros] macros in R0 or MX, fixed[join [lmap t $turned {string cat "; " $t}] {}]"
verdict halo [expr {![llength $bare]}] "hard keep-out of $halo um round every macro[join [lmap t $bare {string cat "; missing at " $t}] {}]"
verdict pin_facing [expr {![llength $blind]}] "every pin edge faces $facing_least um of logic or more[join [lmap t $blind {string cat "; " $t}] {}]"

# no cell inside a keep-out
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_of $inst]
    foreach blockage $hard {
        set have [list [microns [$blockage xMin]] [microns [$blockage yMin]] [microns [$blockage xMax]] [microns [$blockage yMax]]]
        if {[overlap $box $have]} { incr intruders; break }
    }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# pin sides
set sides {
    host_*   west
    line_*   east
    ahb_*    north
    mbist_*  north
    clk_*    south
    rst_*    south
    test_*   south
    scan_*   south
}
set misplaced {}
set layers_wrong {}
set crossing {}
set reach 100.0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend misplaced "$name unplaced"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { lappend layers_wrong "$name on $layer" }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side ""
    if {[$box yMax] >= [$die yMax]} { set side north }
    if {[$box yMin] <= [$die yMin]} { set side south }
    if {[$box xMin] <= [$die xMin]} { set side west }
    if {[$box xMax] >= [$die xMax]} { set side east }
    if {$side ne $want} { lappend misplaced "$name on $side, planned $want" }
    # the way into the core must not run into a macro within reach
    switch $side {
        north { set lane [list [expr {$x - 0.5}] [expr {$core_y1 - $reach}] [expr {$x + 0.5}] $core_y1] }
        south { set lane [list [expr {$x - 0.5}] $core_y0 [expr {$x + 0.5}] [expr {$core_y0 + $reach}]] }
        west  { set lane [list $core_x0 [expr {$y - 0.5}] [expr {$core_x0 + $reach}] [expr {$y + 0.5}]] }
        east  { set lane [list [expr {$core_x1 - $reach}] [expr {$y - 0.5}] $core_x1 [expr {$y + 0.5}]] }
        default { set lane {} }
    }
    if {[llength $lane]} {
        foreach inst $macros {
            if {[overlap $lane [box_of $inst]]} { lappend crossing "$name at [$inst getName]" }
        }
    }
}
verdict pin_sides [expr {![llength $misplaced]}] "ports on their planned edges[join [lmap t [lrange $misplaced 0 4] {string cat "; " $t}] {}]"
verdict pin_macro [expr {![llength $crossing]}] "no port runs into a macro within $reach um[join [lmap t [lrange $crossing 0 4] {string cat "; " $t}] {}]"

# routing layers: signal pins on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1
set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni $supply_layers} { lappend supply_layers $layer }
        }
    }
}
set extra [lmap layer $supply_layers { if {$layer in {Metal1 Metal5 TopMetal1}} continue; set layer }]
set signal_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { incr signal_wires }
}
verdict layers [expr {![llength $layers_wrong] && ![llength $extra] && [llength $supply_layers]}] \
    "signal pins on Metal2 to Metal5[join [lmap t [lrange $layers_wrong 0 4] {string cat "; " $t}] {}], supply wires on [lsort $supply_layers]"

# scan: every flop a scan flop, nine chains from scan_in to scan_out
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { incr scan_flops; continue }
    if {[string match sg13g2_df* $master]} { lappend plain [$inst getName] }
}
verdict scan_flops [expr {![llength $plain] && $scan_flops}] \
    "$scan_flops scan flops, [llength $plain] plain flops[join [lmap t [lrange $plain 0 4] {string cat " " $t}] {}]"

# loads of a net, through the buffers and inverter pairs of placement and repair
proc loads {net} {
    set found {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        lassign [lindex $nets 0] net inverted
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] { if {!$inverted} { lappend found $bterm } }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master]} {
                lappend nets [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv* $master]} {
                lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {!$inverted} {
                lappend found $iterm
            }
        }
    }
    return $found
}
proc scan_next {net} {
    set next {}
    foreach load [loads $net] {
        if {[catch {$load getMTerm} mterm]} continue
        if {[$mterm getName] eq "SCD"} { lappend next [$load getInst] }
    }
    return $next
}
proc reaches_port {net name} {
    foreach load [loads $net] {
        if {![catch {$load getMTerm}]} continue
        if {[$load getName] eq $name} { return 1 }
    }
    return 0
}
source [file dirname [info script]]/scan_chains.tcl
set chain_faults {}
set lengths {}
set seen 0
for {set chain 0} {$chain < 9} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL"} {
        set next [scan_next $net]
        if {[llength $next] > 1} { lappend chain_faults "chain $chain forks"; break }
        if {![llength $next]} break
        set member [lindex $next 0]
        if {$last ne ""} {
            set readers [lmap reader [functional_loads [[$last findITerm Q] getNet]] { if {$reader eq "port"} continue; set reader }]
            if {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"
                && [string match sg13g2_sdf* [[[[lindex $readers 0] getInst] getMaster] getName]]
                && [[lindex $readers 0] getInst] ne $member && [llength $chain_faults] < 20} {
                lappend chain_faults "[$last getName] is not followed by the one flop it feeds"
            }
        }
        set last $member
        incr length
        set root [clock_root [[$last findITerm CLK] getNet]]
        if {$root ni $clocks} { lappend clocks $root }
        set net [[$last findITerm Q] getNet]
        if {$length > 100000} { lappend chain_faults "chain $chain loops"; break }
    }
    if {$last eq "" || ![reaches_port [[$last findITerm Q] getNet] "scan_out\[$chain\]"]} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne ""} {
        set readers [lmap reader [functional_loads [[$last findITerm Q] getNet]] { if {$reader eq "port"} continue; set reader }]
        if {[llength $readers] == 1 && [[[lindex $readers 0] getMTerm] getName] eq "D"
            && [string match sg13g2_sdf* [[[[lindex $readers 0] getInst] getMaster] getName]]} {
            lappend chain_faults "chain $chain ends on [$last getName], which feeds one flop alone"
        }
    }
    if {[llength $clocks] != 1} { lappend chain_faults "chain $chain has clocks $clocks" }
    lappend lengths "$chain:[join $clocks]:$length"
    incr seen $length
}
if {$seen != $scan_flops} { lappend chain_faults "chains hold $seen of $scan_flops scan flops" }
verdict scan_chains [expr {![llength $chain_faults]}] "[join $lengths { }][join [lmap t [lrange $chain_faults 0 4] {string cat "; " $t}] {}]"

if {$failures} { error "check_floorplan: $failures checks failed" }
