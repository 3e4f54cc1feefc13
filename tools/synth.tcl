# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc
set rtl_files [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# libraries, standard cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The memory list comes from the installed kit. The 1P 512x64 shape is
# withdrawn from the release, so it is left out and an instance of it fails.
set macro_libs {}
foreach lib [lsort [glob $kit/sg13g2_sram/lib/*_slow_1p08V_125C.lib]] {
    if {[string match *RM_IHPSG13_1P_512x64_* [file tail $lib]]} continue
    lappend macro_libs $lib
}
read_liberty $macro_libs
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells left to the layout
# Scan flops are swapped in after the floorplan. Clock gates come only from the
# RTL wrapper, because an inferred sg13g2_slgcp_1 gets its SCE tied low.
set_dont_use {sg13g2_sdf* sg13g2_slgcp* sg13g2_lgcp* sg13g2_dl* sg13g2_antenna* sg13g2_decap* sg13g2_fill*}

# registers keep their names, polarity and count
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Bits of unpacked arrays are named as Yosys with slang names them, which is
# how sign-off's RTL check reads the RTL: an array that is no memory counts its
# bits over the whole array (age[21] for age[0][0] of logic [2:0] age [8]), a
# memory by row and bit. By element (the default, age[0][0]), no such register
# paired by name, and line_enable[0] paired with the RTL's line_enable[7].
read_rtl -top shendi_bef -arrays bits {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/shendi_bef.v
