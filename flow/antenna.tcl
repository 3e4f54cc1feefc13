source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# The router cures what it can at the end of its run. Nets still over a ratio
# get diodes and are routed again, twice at most.
set violations [check_antennas -report_file $stage_dir/antenna.rpt]
for {set round 0} {$violations && $round < 2} {incr round} {
    repair_antennas sg13g2_antennanp
    detailed_placement
    check_placement
    detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
    set violations [check_antennas -report_file $stage_dir/antenna.rpt]
}
puts "antenna: $violations nets over the antenna rules"
save_stage antenna
if {$violations} { error "antenna: $violations nets over the rules, see $stage_dir/antenna.rpt" }
