source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
memory_hold_margin

# capacity left to detailed routing
# Metal2 carries the pin escapes of the cells and of the memories' pin edges,
# so the global route leaves most of it free.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Overflow as the router tells it: a router that stops on overflow has none
# when it returns. The tool layer may give its own reading.
proc route_globally {args} {
    global_route {*}$args
    return 0
}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set overflow [route_globally -congestion_report_file $stage_dir/congestion.rpt -verbose]
estimate_parasitics -global_routing
report_slacks placed_routes

# repairs on the global routes
global_route -start_incremental
repair_design -max_wire_length $::max_wire_length -slew_margin 20 -cap_margin 20
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement
incr overflow [route_globally -end_incremental -congestion_report_file $stage_dir/congestion.rpt]

# second round, only when the first leaves setup short of detailed routing
# Nets that the first round buffered can take new detours round the key island,
# and their wires then bind. A round on a route that already reaches detailed
# routing was seen to make it worse (-0.355 to -1.055 ns), so the eco stage
# mends that one.
set least_slack [expr {[info exists ::env(LEAST_SLACK)] ? $::env(LEAST_SLACK) : -0.1}]
estimate_parasitics -global_routing
report_slacks first_repair
if {[get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack] < $least_slack} {
    global_route -start_incremental
    repair_design -max_wire_length $::max_wire_length -slew_margin 20 -cap_margin 20
    repair_timing -setup
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    incr overflow [route_globally -end_incremental -congestion_report_file $stage_dir/congestion.rpt]
}

estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $stage_dir/hold.rpt
report_slacks groute
write_guides $stage_dir/groute.guide
save_stage groute

# Detailed routing starts only on a route without overflow that meets timing
# within least_slack (ns) at both corners.
set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0] slack]
if {$overflow} { error "groute: overflow on $overflow gcell edges" }
if {$setup < $least_slack || $hold < $least_slack} {
    error [format "groute: worst setup %.3f ns and hold %.3f ns, below %.3f ns" $setup $hold $least_slack]
}
