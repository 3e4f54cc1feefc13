# late clock subtrees on the routed database
# The tree is built on estimated wires. A branch that routes far longer than
# its estimate reaches its buffer late and with a slow edge, so every register
# below is late by the same amount. The subtree's top buffer is hung on
# another tree net that reaches a pin near it at about the time it needs, so
# only two clock nets are routed again.
# Needs clock_checks.tcl (clock_arrival, net_driver, net_fanout).

# registers and memories below a clock net, walking through buffers and gates
# as {inst_name ...}; memories are left out
proc clock_tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set out ""
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set out [$other getNet] }
        }
        set name [$master getName]
        if {$out ne "" && ([string match sg13g2_buf_* $name] || [string match sg13g2_*lgcp_* $name])} {
            lappend sinks {*}[clock_tree_sinks $out]
        } elseif {[$master isSequential]} {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

# input and output pins of a tree buffer or a clock gate
proc node_pins {inst} {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return [list [$inst findITerm A] [$inst findITerm X]]
    }
    list [$inst findITerm CLK] [$inst findITerm GCLK]
}

# tree buffers and clock gates below a clock net, root down, as
# {{inst domain} ...}. The domain is the gate, or the root, below whose output
# the element's input hangs through buffers alone: an element may only be
# hung on a net of its own domain, or its registers would change gating.
proc clock_tree_nodes {net {domain root}} {
    set nodes {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name]} {
            set below $domain
        } elseif {[string match sg13g2_*lgcp_* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set below [$inst getName]
        } else {
            continue
        }
        lappend nodes [list $inst $domain]
        set output [[lindex [node_pins $inst] 1] getNet]
        if {$output ne "NULL"} {
            lappend nodes {*}[clock_tree_nodes $output $below]
        }
    }
    return $nodes
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    list $x $y
}

# Sizes up late tree buffers. A tree buffer whose registers' mean arrival at
# the corner is more than late_limit ns after the clock's mean, and which is
# not of the largest size, is swapped for the next size up; the buffers below
# it are then left alone. A late branch is late mostly in its buffers' own
# delays where they drive heavy loads, and a larger buffer takes the whole
# branch earlier without a new wire. Returns the buffers swapped.
proc size_up_clock_buffers {clock corner late_limit} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $clock] getNet]
    set sizes {1 2 4 8 16}
    array set arrival {}
    set sum 0.0
    foreach name [clock_tree_sinks $root] {
        set pin [get_pins -quiet $name/CLK]
        if {![llength $pin]} continue
        set value [clock_arrival $pin $corner]
        if {$value eq ""} continue
        set arrival($name) $value
        set sum [expr {$sum + $value}]
    }
    if {![array size arrival]} { error "clock_balance: $clock reaches no register" }
    set mean [expr {$sum / [array size arrival]}]
    set swapped {}
    set done {}
    foreach node [clock_tree_nodes $root] {
        set element [lindex $node 0]
        if {[$element getName] in $done} continue
        set master [[$element getMaster] getName]
        if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} continue
        set output [[lindex [node_pins $element] 1] getNet]
        set below {}
        foreach name [clock_tree_sinks $output] {
            if {[info exists arrival($name)]} { lappend below $arrival($name) }
        }
        if {[llength $below] < 8} continue
        set lateness [expr {[tcl::mathop::+ {*}$below] / [llength $below] - $mean}]
        if {$lateness <= $late_limit} continue
        set next [lindex $sizes [expr {[lsearch $sizes $size] + 1}]]
        if {$next eq ""} continue
        $element swapMaster [[ord::get_db] findMaster sg13g2_buf_$next]
        puts [format "clock_balance: %s (%d registers, %.3f ns late) sized up from %s to sg13g2_buf_%s" \
            [$element getName] [llength $below] $lateness $master $next]
        lappend swapped [$element getName]
        lappend done {*}[lmap item [clock_tree_nodes $output] { [lindex $item 0] getName }]
    }
    return $swapped
}

# Hangs late subtrees of the clock on nearer-the-time tree nets. A subtree is
# late when its registers' mean arrival at the corner is more than late_limit
# ns after the mean of all the clock's registers. Buffers and clock gates are
# taken from the root down. A late one is hung on the tree net of its own
# gating domain, with room under the fanout limit, whose element-input pin
# within reach um is reached nearest the arrival that its input needs, if that
# is nearer than half the lateness. The net must lie outside every subtree
# moved so far, must not have taken a subtree already, and must feed no
# register later than the clock's mean, since the pin and wire that a move
# adds make the net's own registers later. Where no net serves, the elements
# below are tried. Returns the nets whose pins changed.
proc balance_clock_subtrees {clock corner late_limit reach fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $clock] getNet]

    # arrival of every register below the root, and their mean
    array set arrival {}
    set sum 0.0
    foreach name [clock_tree_sinks $root] {
        set pin [get_pins -quiet $name/CLK]
        if {![llength $pin]} continue
        set value [clock_arrival $pin $corner]
        if {$value eq ""} continue
        set arrival($name) $value
        set sum [expr {$sum + $value}]
    }
    set count [array size arrival]
    if {!$count} { error "clock_balance: $clock reaches no register" }
    set mean [expr {$sum / $count}]
    puts [format "clock_balance: %s %s mean %.3f ns over %d registers" $clock $corner $mean $count]

    set nodes [clock_tree_nodes $root]
    set moved {}
    set frozen {}
    set touched {}
    set taken {}
    # latest arrival of the registers below each net tried, at the start
    set latest [dict create]
    foreach node $nodes {
        lassign $node element domain
        if {[$element getName] in $moved} continue
        lassign [node_pins $element] input output_pin
        set output [$output_pin getNet]
        set below {}
        foreach name [clock_tree_sinks $output] {
            if {[info exists arrival($name)]} { lappend below $arrival($name) }
        }
        if {[llength $below] < 8} continue
        set lateness [expr {[tcl::mathop::+ {*}$below] / [llength $below] - $mean}]
        if {$lateness <= $late_limit} continue

        set own [$input getNet]
        set now [clock_arrival [get_pins [$element getName]/[[$input getMTerm] getName]] $corner]
        set want [expr {$now - $lateness}]
        lassign [pin_location $input] bx by
        set inner [lmap item [clock_tree_nodes $output] { lindex $item 0 }]
        set subtree [list $output {*}[lmap cell $inner { [lindex [node_pins $cell] 1] getNet }]]
        set best ""
        foreach other $nodes {
            lassign $other candidate candidate_domain
            if {$candidate_domain ne $domain} continue
            if {$candidate eq $element || [$candidate getName] in $moved} continue
            set candidate_input [lindex [node_pins $candidate] 0]
            set net [$candidate_input getNet]
            if {$net eq $own || $net in $subtree || $net in $frozen || $net in $taken || [net_fanout $net] >= $fanout} continue
            lassign [pin_location $candidate_input] cx cy
            set distance [expr {(abs($cx - $bx) + abs($cy - $by)) / double($dbu)}]
            if {$distance > $reach} continue
            if {![dict exists $latest $net]} {
                set most ""
                foreach name [clock_tree_sinks $net] {
                    if {[info exists arrival($name)] && ($most eq "" || $arrival($name) > $most)} { set most $arrival($name) }
                }
                dict set latest $net $most
            }
            set most [dict get $latest $net]
            if {$most eq "" || $most > $mean} continue
            set value [clock_arrival [get_pins [$candidate getName]/[[$candidate_input getMTerm] getName]] $corner]
            if {$value eq ""} continue
            set error [expr {abs($value - $want)}]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $net $candidate $value $distance]
            }
        }
        if {$best eq "" || [lindex $best 0] >= $lateness / 2} {
            puts [format "clock_balance: %s (%d registers, %.3f ns late) left, no tree net of its domain near %.3f ns within %d um" \
                [$element getName] [llength $below] $lateness $want $reach]
            continue
        }
        lassign $best error net candidate value distance
        puts [format "clock_balance: %s (%d registers, %.3f ns late, input at %.3f ns) hung on %s, whose pin %s \
            %.0f um away is reached at %.3f ns" [$element getName] [llength $below] $lateness $now [$net getName] \
            [$candidate getName] $distance $value]
        $input disconnect
        $input connect $net
        lappend touched $own $net
        lappend taken $net
        lappend moved [$element getName] {*}[lmap cell $inner { $cell getName }]
        lappend frozen {*}$subtree
    }
    return [lsort -unique $touched]
}

# least, mean and most arrival of the clock's registers at the corner
proc report_clock_spread {clock corner label} {
    set block [ord::get_db_block]
    set values {}
    foreach name [clock_tree_sinks [[$block findBTerm $clock] getNet]] {
        set pin [get_pins -quiet $name/CLK]
        if {![llength $pin]} continue
        set value [clock_arrival $pin $corner]
        if {$value ne ""} { lappend values $value }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    puts [format "%s: %s %s registers %d, %.3f to %.3f ns, mean %.3f, %.3f ns off the mean at most" $label $clock \
        $corner [llength $values] $least $most $mean [expr {max($most - $mean, $mean - $least)}]]
}
