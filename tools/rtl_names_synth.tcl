# gatesyn tools/rtl_names_synth.tcl OUT_DIR SDC ARRAYS RTL_FILES..
# the block's synthesis settings on the small case of tests/rtl_names, with
# the naming of array bits as a parameter (words is the tool's default)
lassign $argv out_dir sdc arrays
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_sdf* sg13g2_slgcp* sg13g2_lgcp* sg13g2_dl* sg13g2_antenna* sg13g2_decap* sg13g2_fill*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top tiny -arrays $arrays {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc
synthesize
write_netlist $out_dir/tiny.v
