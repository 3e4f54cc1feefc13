set flow_dir [file dirname [info script]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rc_rules $platform/IHP_rcx_patterns.rules

set_thread_count 8

# technology, cells and the kit's memories
# The 1P 512x64 shape is withdrawn from the memory release and stays out.
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set memories {}
foreach lef [lsort [glob $kit/sg13g2_sram/lef/*_bm_bist.lef]] {
    if {[string match *RM_IHPSG13_1P_512x64_* [file tail $lef]]} continue
    read_lef $lef
    lappend memories [file rootname [file tail $lef]]
}

# corners, memories in each
# The kit characterizes its fast memories at -55 C and its fast cells at -40 C.
# A stage that writes views runs one corner per session (CORNERS=slow, then
# CORNERS=fast), because with several corners loaded a view mixes them.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
set memory_lib(slow) slow_1p08V_125C
set memory_lib(fast) fast_1p32V_m55C
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_lib($corner).lib
    foreach memory $memories {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${memory}_$memory_lib($corner).lib
    }
}

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# A constraint that matches nothing stops the flow.
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} { set sdc $::env(SDC) }
    with_output_to_variable messages { read_sdc $sdc }
    puts -nonewline $messages
    set missing [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $messages]
    if {$missing} { error "constraints: $missing objects of $sdc not found" }
    source $::platform/setRC.tcl
    source $::flow_dir/via_resistance.tcl
}

proc load_stage {odb} {
    read_db $odb
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc save_stage {name} {
    write_db $::stage_dir/$name.odb
    write_def $::stage_dir/$name.def
}

# longest unbuffered wire in um
# Sign-off reads the slew at the far end of a long wire up to twice the
# layout's estimate (3.2 ns against 1.6 ns on one 1.5 mm net), so repair cuts
# every unrouted net longer than this.
set max_wire_length 800

# extracted wires of each corner
# Sign-off reads the extracted capacitance 12% higher at the slow corner and
# 12% lower at the fast one, so each corner reads its own copy of the file.
set wire_capacitance(slow) 1.12
set wire_capacitance(fast) 0.88
proc read_wires {spef} {
    foreach corner $::corners {
        set scale $::wire_capacitance($corner)
        set copy $::stage_dir/[file rootname [file tail $spef]]_$corner.spef
        exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $copy
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $copy}]} { error "read_wires: no capacitance unit in $spef" }
        read_spef -corner $corner $copy
        file delete $copy
    }
}

# hold margins of repair
# Repair keeps hold_margin ns of hold slack in hand, and 0.1 ns into the
# memories, whose inputs read worse at sign-off than on estimated wires. Their
# clock pins get the constraints' hold uncertainty (0.05 ns) plus the
# difference, in the repairing sessions only.
set hold_margin 0.03
proc memory_hold_margin {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend pins {*}[get_pins [$inst getName]/*CLK] }
    }
    set_clock_uncertainty -hold [expr {0.05 + 0.1 - $::hold_margin}] $pins
}

# worst slack of each clock, setup at the slow corner and hold at the fast one
proc report_slacks {stage} {
    set slow [lindex $::corners 0]
    set fast [lindex $::corners end]
    foreach clock {clk_core clk_fabric} {
        set line [format "%s: %-10s" $stage $clock]
        foreach {delay corner check} [list max $slow setup min $fast hold] {
            set path [lindex [find_timing_paths -path_group $clock -path_delay $delay -scenes $corner] 0]
            set slack [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
            append line " $check $corner $slack"
        }
        puts $line
    }
    set line "$stage: worst of all groups"
    foreach {delay corner check} [list max $slow setup min $fast hold] {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack] 0]
        if {$path eq ""} continue
        append line [format " %s %s %.3f to %s" $check $corner [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    puts $line
    foreach delay {max min} {
        with_output_to_variable total { report_tns -$delay -digits 3 }
        puts "$stage: [string trim $total]"
    }
}
