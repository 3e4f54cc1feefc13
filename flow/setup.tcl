set flow_dir [file dirname [info script]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 8

# technology, cells and the kit's memories
# The 1P 512x64 shape is withdrawn from the memory release and stays out.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $kit/sg13g2_sram/lef/*_bm_bist.lef]] {
    if {[string match *RM_IHPSG13_1P_512x64_* [file tail $lef]]} continue
    read_lef $lef
}

# slow corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/*_bm_bist_slow_1p08V_125C.lib]] {
    if {[string match *RM_IHPSG13_1P_512x64_* [file tail $lib]]} continue
    read_liberty $lib
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# A constraint that matches nothing stops the flow.
proc read_constraints {} {
    with_output_to_variable messages { read_sdc $::env(SDC) }
    puts -nonewline $messages
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {$missing} { error "constraints: $missing objects of $::env(SDC) not found" }
    source $::platform/setRC.tcl
    source $::flow_dir/via_resistance.tcl
}

proc load_stage {odb} {
    read_db $odb
    read_constraints
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}
