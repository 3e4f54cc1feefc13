source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_checks.tcl
source [file dirname [info script]]/clock_balance.tcl

# Engineering change on the routed database: setup, slew, load and hold
# repair on extracted wires, with only the nets that change routed again.
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

proc route_violations {} {
    regexp -all -line {^violation type:} [read [open $::stage_dir/drc.rpt]]
}

proc extract_wires {name} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::stage_dir/$name.spef
    read_wires $::stage_dir/$name.spef
}

# A round on the wires read last, with setup_margin ns in hand.
set setup_margin 0.05
proc repair_round {} {
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $::setup_margin
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}

# pins over a slew, load or fanout limit
proc limit_misses {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
    }
    regexp -all -line {VIOLATED} $text
}

# setup and hold, each 1 if it misses
proc timing_misses {} {
    set misses 0
    set setup [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    set hold [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
    if {$setup ne "" && [get_property $setup slack] < 0} { incr misses }
    if {$hold ne "" && [get_property $hold slack] < 0} { incr misses }
    return $misses
}

# Each round is the plain one unless the tool layer gives its own routed
# repair. Its extraction takes no corner's scale, which cost up to 0.33 ns of
# setup, so it keeps routed_margin ns in hand.
set routed_margin 0.4
proc repair_routed_wires {} {
    repair_round
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# Slews are held to 2.0 ns here, 80% of the cells' limit of 2.507 ns: the
# tool layer's extraction takes no corner's scale, and a long wire's slew
# cannot be mended by resizing its driver, only by a buffer on the wire.
set_max_transition 2.0 [current_design]

# The route stage ended clean; a round that routes writes the report anew.
# Rounds go on while anything misses on the wires of the last, three at most,
# since the wires that a round adds can break a limit of their own.
file copy -force [file dirname $::env(STAGE_IN)]/drc.rpt $stage_dir/drc.rpt
memory_hold_margin

# Late clock branches first, since the repair rounds time against the tree.
# A tree buffer whose registers are more than 0.2 ns late at the slow corner
# is sized up, since a late branch is late mostly in the delays of buffers
# that drive heavy loads. Then a subtree still more than 0.25 ns late is
# moved, not from less, since a new net routes longer than its estimate; the
# own check allows 0.3 ns off the mean. Pins within 400 um are tried, and the
# cells' fanout limit of 8 holds. One pass only: further passes on a fresh
# extraction moved more subtrees each time and did not converge.
extract_wires eco_clock
report_clock_spread clk_core slow "eco: clock before"
report_clock_spread clk_core fast "eco: clock before"
global_route -start_incremental
set sized [size_up_clock_buffers clk_core slow 0.2]
set touched [balance_clock_subtrees clk_core slow 0.25 400 8]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
if {[llength $sized]} {
    detailed_placement
    check_placement
}
global_route -end_incremental
if {[llength $touched] || [llength $sized]} {
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
puts "eco: [llength $sized] clock buffers sized up, [llength $touched] clock nets routed again"

for {set round 0} {1} {incr round} {
    extract_wires eco_$round
    report_slacks eco_$round
    set misses [expr {[limit_misses] + [timing_misses]}]
    puts "eco: round $round, $misses misses"
    if {!$misses || $round == 3} break
    repair_routed_wires
}

# A last plain round where setup or hold still misses on these wires.
if {[timing_misses]} {
    repair_round
    extract_wires eco_last
    report_slacks eco_last
}

# A wire that the router took on a long detour round the key island can
# still break a load or slew limit, because the repair places its buffers by
# the estimated route. Its driver, where it is a buffer, is sized up two
# steps (sg13g2_buf_2 to _8 takes the load limit from 0.6 to 2.4 pF), and
# only the nets at its pins are routed again.
with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 3
}
set drivers {}
foreach {line pin} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {![llength $net]} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
}
set sized_drivers {}
global_route -start_incremental
foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
        puts "eco: [$inst getName] ($master) drives a net over a limit and is not a buffer; left as it is"
        continue
    }
    set next [expr {min($size * 4, 16)}]
    if {$next == $size} {
        puts "eco: [$inst getName] ($master) drives a net over a limit and is of the largest size; left as it is"
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_$next]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [$inst getName] sized up from $master to sg13g2_buf_$next for a net over a limit"
    lappend sized_drivers $inst
}
if {[llength $sized_drivers]} {
    detailed_placement
    check_placement
}
global_route -end_incremental
if {[llength $sized_drivers]} {
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    extract_wires eco_limits
    report_slacks eco_limits
}
puts "eco: [llength $sized_drivers] drivers of nets over a limit sized up, [limit_misses] pins over a limit left"

report_clock_spread clk_core slow "eco: clock after"
report_clock_spread clk_core fast "eco: clock after"
set violations [route_violations]
puts "eco: $violations violations left by the router"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $stage_dir/limits.rpt
save_stage eco
if {$violations} { error "eco: $violations violations, see $stage_dir/drc.rpt" }
