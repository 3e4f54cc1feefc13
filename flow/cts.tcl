source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/buffer_tree.tcl
source [file dirname [info script]]/clock_checks.tcl
source [file dirname [info script]]/clock_sides.tcl
source [file dirname [info script]]/clock_halves.tcl

load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# scan enable and reset trees
# Placement repair leaves these nets as strings of buffers, each buffer taking
# eight loads and the next buffer. A balanced tree is built in their place.
build_buffer_tree [[$block findBTerm scan_en] getNet] scan_en
set index 0
foreach net [reset_roots] {
    build_buffer_tree $net reset_$index
    incr index
}

# a buffer at every port that switches
# test_mode is left out, because the constraints hold it in every mode.
buffer_ports -inputs -outputs
detailed_placement

# reset ports kept behind their buffers
# Repair once took rst_core_n's buffer out and hung the synchronizer's first
# stage on the port net, which the sign-off's port buffer check fails. Only
# the reset ports are held: held on every port, the scan_en buffer drove its
# tree's top level unrepaired (3.5 ns of slew).
set_dont_touch [get_nets [lmap port {rst_core_n rst_fabric_n} { [[$block findBTerm $port] getNet] getName }]]

# clock trees
# The cells' fanout limit of 8 holds on clock nets too, so leaf clusters take
# eight sinks at most. The tool layer may add options of its own builder.
proc build_clock_trees {} {
    clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

# The tree is kept out of the key channel while it is built. A tree cell
# there reaches its loads only by the channel's ends or the island gap, so
# its routed wire came out several times its estimate and the registers
# round the island late. The channel's own cells stand fixed meanwhile.
set channel [lindex [lmap blockage [$block getBlockages] {
    expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]}
}] 0]
set channel_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[$box xMin] < [$channel xMin] || [$box xMax] > [$channel xMax]} continue
    if {[$box yMin] < [$channel yMin] || [$box yMax] > [$channel yMax]} continue
    $inst setPlacementStatus FIRM
    lappend channel_cells $inst
}
set wall [odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]]

# clk_core in two halves, north and south of the key island
set halves [split_clock_by_side $block clk_core sg13g2_buf_16]
detailed_placement
estimate_parasitics -placement
build_clock_trees
foreach net [dict values $halves] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] setPlacementStatus PLACED }
    }
}
detailed_placement

# constraints again with the tree in place
# The port budgets now count from the mean arrival of each clock's registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# memory clocks no later than their capture flops
# The tree balances a memory's clock pins with the flops around it, which
# leaves some of them tens of ps after the flops that capture their read data.
# Those pins are moved to a buffer of their own nearer the root, one level
# further each round, until every port's clock comes memory_lead ns ahead of
# the mean of its capture flops at both corners. The lead covers what routing
# and extraction move the arrivals against these estimates, up to 0.1 ns.
set memory_lead 0.15
for {set round 0} {$round < 5} {incr round} {
    set late {}
    foreach corner $corners {
        foreach row [memory_clock_rows $corner] {
            lassign $row memory port latency least mean
            if {$latency > $mean - $memory_lead && $memory ni $late} { lappend late $memory }
        }
    }
    if {![llength $late]} break
    foreach memory $late {
        if {![advance_memory_clock [$block findInst $memory] 8]} { puts "cts: no tree net with room for $memory" }
    }
    detailed_placement
    estimate_parasitics -placement
}
odb::dbBlockage_destroy $wall
foreach inst $channel_cells { $inst setPlacementStatus PLACED }

foreach corner $corners {
    foreach row [memory_clock_rows $corner] {
        lassign $row memory port latency least mean count
        puts [format "cts: %-4s %-40s %s clock %.3f, capture flops %.3f to mean %.3f (%d)" \
            $corner $memory $port $latency $least $mean $count]
    }
}

report_clock_latency -digits 3
report_clock_skew -digits 3
report_slacks cts
save_stage cts
