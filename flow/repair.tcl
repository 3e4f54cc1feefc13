source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
memory_hold_margin
estimate_parasitics -placement

# slew, load and fanout, then setup and hold at both corners
repair_design -max_wire_length $::max_wire_length
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $stage_dir/limits.rpt
report_slacks repair
save_stage repair
