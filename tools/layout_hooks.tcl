# laypnr's own options and messages, sourced by the layout stages

# The tree builder spends skew on data paths unless -max_skew bounds it, which
# would move the registers at the ports off the mean arrival that the port
# budgets count from.
#
# Left to itself it also picks sg13g2_buf_1 and _2 and inverters, and strings
# them as delays to balance branches; their delay grows more from the fast to
# the slow corner than the rest of the tree, so such branches came out 0.4 ns
# late at the slow corner alone. The tree is built of sg13g2_buf_4 to _16.
#
# Clock nets below the root get no non-default rule, which leaves tracks free
# in the crowded middle of the die; on its own it did not change the routed
# skew.
proc build_clock_trees {} {
    clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -apply_ndr root_only
}

# The global router finishes even where edges keep more wires than free
# tracks (GRT-9016). Those edges are the overflow. Edges over the adjusted
# capacity that still have free tracks (GRT-9010) are left to detailed routing
# and only counted. A route far over capacity stops with GRT-0116 instead, and
# its messages are printed before the error; with -allow_congestion it ends
# with GRT-9012, which counts the edges short of free tracks.
proc route_globally {args} {
    set failed [catch {with_output_to_variable messages { global_route {*}$args }} result options]
    puts -nonewline $messages
    if {$failed} { return -options $options $result }
    set edges 0
    set tracks 0
    set overflow 0
    regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $messages -> edges tracks
    regexp {GRT-9016\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks, and (\d+) have more wires} \
        $messages -> edges tracks overflow
    regexp {GRT-9012\][^\n]* (\d+) gcell edges short of free tracks} $messages -> overflow
    puts "groute: overflow on $overflow gcell edges, $edges edges over the adjusted capacity by $tracks tracks"
    return $overflow
}

# Routed repair of laypnr: it extracts, repairs, routes and extracts again
# in each round, and takes back a round that loses.
proc repair_routed_wires {} {
    repair_routed_timing -rounds 1 -setup_margin $::routed_margin -hold_margin $::hold_margin \
        -extract_args [list -ext_model_file $::rc_rules] -design_args {-slew_margin 20 -cap_margin 20} \
        -route_args [list -output_drc $::stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5]
}
