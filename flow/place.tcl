source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan_chains.tcl
source [file dirname [info script]]/spare_cells.tcl
source [file dirname [info script]]/clock_sides.tcl

load_stage $::env(STAGE_IN)
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# spare cells, fixed before placement
set cell_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} { incr cell_count }
}
place_spare_cells $block $cell_count

# first placement, then the scan chains by location and the gated clock groups
# by side of the key island
global_placement -timing_driven -density 0.6
stitch_scan_chains $block
set held [bind_clock_sides $block]

# placement with the chains, and repair of slew, load and fanout
global_placement -incremental -timing_driven -density 0.6
release_clock_sides $held
release_clock_sides [bind_clock_sides $block]
estimate_parasitics -placement
repair_design
detailed_placement

# legalizing moves cells, so repair once more from the legal places
estimate_parasitics -placement
repair_design
detailed_placement
for {set pass 0} {$pass < 3 && [llength [crossing_gates $block ns]]} {incr pass} {
    release_clock_sides [bind_clock_sides $block]
    detailed_placement
}
check_placement
set crossing [llength [crossing_gates $block ns]]
puts "place: $crossing gated clock nets with loads north and south of the key island"
if {$crossing} { error "place: $crossing gated clock nets cross the key island" }

# placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold.rpt
foreach clock {clk_core clk_fabric} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max] 0]
    set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
    puts "place: worst setup slack $clock $slack ns"
}
report_tns -digits 3
report_wns -digits 3

# every endpoint constrained
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
}
set report [open $stage_dir/check_setup.rpt w]
puts -nonewline $report $gaps
close $report
if {[string trim $gaps] ne ""} {
    error "place: the constraints leave gaps, see $stage_dir/check_setup.rpt: [lindex [split [string trim $gaps] \n] 0]"
}

save_stage place
write_def $stage_dir/shendi_bef.def
write_verilog $stage_dir/shendi_bef.v

# one global route for the congestion map, with the capacity that the global
# route stage leaves to detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt -guide_file $stage_dir/route.guide -verbose
