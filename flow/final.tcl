source [file dirname [info script]]/corners.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE_IN)

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
save_stage final
write_def $stage_dir/shendi_bef.def
write_verilog -remove_cells {sg13g2_fill_*} $stage_dir/shendi_bef.v

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/shendi_bef.spef
read_wires $stage_dir/shendi_bef.spef

report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $stage_dir/limits.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner -digits 3 >> $stage_dir/clocks.rpt
    report_clock_skew -scenes $corner -digits 3 >> $stage_dir/clocks.rpt
}
report_slacks final
