source [file dirname [info script]]/corners.tcl

# ECO 1 on the routed database of release 1.1, metal only. A line's wait
# for a page holds its group's loss timer only while the line carries the
# group's next fragment: page_waited[n] is replaced at its one functional
# load by page_waited[n] & entitled[n], made of a spare NAND gate and a spare
# inverter near that load. The scan chain keeps the registers' outputs as
# they were.
set ::clock_tree_built 1
load_stage $::env(STAGE_IN)
read_wires $::env(SPEF)
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set block [ord::get_db_block]
report_slacks start

proc center {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_output {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco1: no register $name" }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} { error "eco1: $name drives nothing" }
    return $net
}

# loads that the scan chain alone uses: scan data pins, and hold buffers
# in front of them
proc scan_only {iterm} {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return 1 }
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        if {![scan_only $load]} { return 0 }
    }
    return 1
}

proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} { lappend loads $iterm }
    }
    return $loads
}

# spare gates: cells of the spare clusters whose output drives nothing
set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_(\w+?)_\d+$} [$inst getName] -> kind]} continue
    if {$kind eq "tie"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend spares $kind $inst }
}
puts "eco1: free spares [join [lmap kind [dict keys $spares] { format "%s %d" $kind [llength [dict get $spares $kind]] }] {, }]"

proc take_spare {kind x y} {
    global spares
    set best ""
    set best_distance 0
    foreach inst [dict get $spares $kind] {
        set box [$inst getBBox]
        set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco1: no free spare $kind" }
    dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
    puts [format "eco1: %s at %.1f um from its logic" [$best getName] [expr {$best_distance / 1000.0}]]
    return $best
}

# A spare's inputs leave their tie net, which stays kept from repair.
set touched {}
proc rewire {iterm net} {
    global touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
        lappend touched $old
    }
    $iterm connect $net
    lappend touched $net
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# the eight page waits, their loads and the lines' entitled flags
set loads {}
for {set line 0} {$line < 8} {incr line} {
    set page_wait [register_output "u_rx.u_reseq.page_waited\\\[$line\\\]\$_DFF_PP0_"]
    set entitled [register_output "u_rx.u_reseq.entitled\\\[$line\\\]\$_DFF_PP0_"]
    set load [functional_loads $page_wait]
    if {[llength $load] != 1} { error "eco1: page_waited\[$line\] has [llength $load] functional loads" }
    lappend loads $page_wait $entitled [lindex $load 0]
}

global_route -start_incremental

# page_waited[n] & entitled[n] = ~NAND(page_waited[n], entitled[n])
set line 0
foreach {page_wait entitled load} $loads {
    lassign [center $load] x y
    set gate [take_spare nand2 $x $y]
    set inverter [take_spare inv $x $y]
    set inverted [new_net "eco1_page_wait_n\[$line\]"]
    set masked [new_net "eco1_page_wait\[$line\]"]
    rewire [$gate findITerm A] $page_wait
    rewire [$gate findITerm B] $entitled
    rewire [$gate findITerm Y] $inverted
    rewire [$inverter findITerm A] $inverted
    rewire [$inverter findITerm Y] $masked
    rewire $load $masked
    puts "eco1: line $line [[$load getInst] getName]/[[$load getMTerm] getName] now reads [$masked getName]"
    incr line
}

# the spares in use, for the layout picture
set marks [open $stage_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set box [$inst getBBox]
            puts $marks [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / 1000.0}] \
                [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
        }
    }
}
close $marks

# Only the touched nets are routed again. Their old wires go, and the router
# takes the rest as it stands.
set touched [lsort -unique $touched]
puts "eco1: [llength $touched] nets touched"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $stage_dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set violations [regexp -all -line {^violation type:} [read [open $stage_dir/drc.rpt]]]
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco1: $violations routing violations, $antennas nets over the antenna rules"

# the changed layout under the final stage's names, written ahead of
# extraction
save_stage final
write_def $stage_dir/shendi_bef.def
write_verilog -remove_cells {sg13g2_fill_*} $stage_dir/shendi_bef.v

extract_parasitics -ext_model_file $rc_rules
write_spef $stage_dir/shendi_bef.spef
read_wires $stage_dir/shendi_bef.spef
report_slacks eco1
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $stage_dir/limits.rpt
report_checks -through [get_nets eco1_*] -path_delay max -scenes slow -group_path_count 10 -digits 3 > $stage_dir/eco_setup.rpt
report_checks -through [get_nets eco1_*] -path_delay min -scenes fast -group_path_count 10 -digits 3 > $stage_dir/eco_hold.rpt
if {$violations || $antennas} { error "eco1: $violations routing violations, $antennas antenna nets" }
