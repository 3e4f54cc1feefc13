source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_checks.tcl

# one corner and one mode a session
if {[llength $corners] != 1} { error "clock_report: give one corner in CORNERS" }
set corner [lindex $corners 0]
set mode $::env(MODE)

set ::clock_tree_built 1
read_db $::env(STAGE_IN)
read_constraints
set_propagated_clock [all_clocks]
read_wires $::env(SPEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
    puts [format "check %s %s %s: %s, %s" $name $::mode $::corner [expr {$ok ? "ok" : "FAIL"}] $text]
    if {!$ok} { incr ::failures }
}

# limits: share of the core, and ns from the mean arrival and of the mean
set most_utilization 0.75
set most_skew 0.3
set most_insertion 3.0

# utilization: cells and memories over the core, fill left out
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}]
verdict utilization [expr {$utilization <= $most_utilization}] \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $most_utilization}]]

# insertion and skew of each clock at its flops, memories left out
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
        if {[get_name [get_cells -of_objects $pin]] in $memories} continue
        set arrival [clock_arrival $pin $corner]
        if {$arrival ne ""} { lappend arrivals $arrival }
    }
    if {![llength $arrivals]} {
        verdict clock_tree 0 "$name reaches no register"
        continue
    }
    set least [tcl::mathfunc::min {*}$arrivals]
    set most [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    verdict insertion [expr {$mean <= $most_insertion}] \
        [format "%s mean %.3f ns over %d registers, at most %.1f ns" $name $mean [llength $arrivals] $most_insertion]
    set off [expr {max($most - $mean, $mean - $least)}]
    verdict skew [expr {$off <= $most_skew}] \
        [format "%s from %.3f to %.3f ns, %.3f ns apart, %.3f ns off the mean at most, limit %.1f ns" \
            $name $least $most [expr {$most - $least}] $off $most_skew]
}

# each memory port clocked no later than the mean of its capture flops
set late {}
foreach row [memory_clock_rows $corner] {
    lassign $row memory port latency least mean
    if {$latency > $mean} { lappend late [format "%s %s %.3f after %.3f" $memory $port $latency $mean] }
}
verdict memory_clocks [expr {![llength $late]}] \
    "every memory port no later than its capture flops[join [lmap item $late {string cat "; " $item}] {}]"

# Clock-pin slew is judged against the mode's own limit on clock paths, where
# its constraints set one.
set limit ""
foreach line [regexp -all -inline -line {^\s*set_max_transition\s.*-clock_path.*$} [read [open $::env(SDC)]]] {
    regexp {set_max_transition\s+(?:-\S+\s+)*([\d.]+)} $line -> value
    if {$limit eq "" || $value < $limit} { set limit $value }
}
if {$limit eq ""} {
    puts "check clock_slew $mode $corner: none, the constraints set no slew limit on clock paths"
} else {
    set over {}
    set worst 0.0
    foreach clock [all_clocks] {
        foreach pin [get_fanout -from [get_property $clock sources]] {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set worst [expr {max($worst, $slew)}]
            if {$slew > $limit} { lappend over [format "%s %.3f" [get_full_name $pin] $slew] }
        }
    }
    verdict clock_slew [expr {![llength $over]}] \
        [format "worst %.3f ns in the clock networks, limit %.3f ns, %d pins over%s" $worst $limit [llength $over] \
            [join [lmap item [lrange $over 0 4] {string cat "; " $item}] {}]]
}

if {$failures} { error "clock_report: $failures checks failed" }
