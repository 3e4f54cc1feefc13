# gatesyn tools/unit_synth.tcl TOP OUT_DIR SDC BOXES RTL_FILES..
# BOXES lists the modules read as black boxes, none for a unit of its own.
lassign $argv top out_dir sdc boxes
set rtl_files [lrange $argv 4 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# libraries and cells as in tools/synth.tcl
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach lib [lsort [glob $kit/sg13g2_sram/lib/*_slow_1p08V_125C.lib]] {
    if {[string match *RM_IHPSG13_1P_512x64_* [file tail $lib]]} continue
    lappend macro_libs $lib
}
read_liberty $macro_libs
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_sdf* sg13g2_slgcp* sg13g2_lgcp* sg13g2_dl* sg13g2_antenna* sg13g2_decap* sg13g2_fill*}

# registers keep their names, polarity and count
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach box $boxes {
    read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize

report_results
report_cell_usage -flat > $out_dir/cells.rpt
write_register_record $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
