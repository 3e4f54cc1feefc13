source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
read_guides [file rootname $::env(STAGE_IN)].guide

proc route_violations {} {
    regexp -all -line {^violation type:} [read [open $::stage_dir/drc.rpt]]
}

detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Extraction refuses a layout with shorts, so a route that does not end clean
# stops here.
set violations [route_violations]
if {$violations} {
    save_stage route
    error "route: $violations violations left by the router, see $stage_dir/drc.rpt"
}

# repair on the routed wires
# Slew, load and hold are repaired on extracted parasitics, because a few long
# nets come out well over their estimate. Only the nets that change are routed
# again. The margins keep the new buffers' own nets, which are routed after the
# repair, within the limits.
proc repair_routed {round} {
    extract_parasitics -ext_model_file $::rc_rules
    write_spef $::stage_dir/routed.spef
    read_wires $::stage_dir/routed.spef
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $::stage_dir/limits_$round.rpt
    report_slacks $round
    memory_hold_margin
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $::stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
repair_routed routed
repair_routed rerouted

set violations [route_violations]
puts "route: $violations violations left by the router"
save_stage route
if {$violations} { error "route: $violations violations, see $stage_dir/drc.rpt" }
