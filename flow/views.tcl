source [file dirname [info script]]/corners.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock-to-output and hide hold at the chip level.
if {[llength $corners] != 1} { error "views: give one corner in CORNERS" }
set corner [lindex $corners 0]

# The block constraints of a mode are written before the tree is taken into
# account, so that port delays count from the clock ports and name no inner
# pin.
if {[info exists ::env(MODE_SDC)]} {
    read_db $::env(STAGE_IN)
    read_constraints
    write_sdc -digits 4 $::env(MODE_SDC)
} else {
    set ::clock_tree_built 1
    read_db $::env(STAGE_IN)
    read_constraints
    set_propagated_clock [all_clocks]
    read_wires $::env(SPEF)
}

# The constraints read here have no set_driving_cell, because the timing model
# would otherwise count the port driver into every arc.
if {[info exists ::env(LIBERTY)]} {
    write_timing_model -library_name shendi_bef_$corner -cell_name shendi_bef $::env(LIBERTY)
}

if {[info exists ::env(ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# pin order by edge, west to east on the north and south edges and south to
# north on the west and east edges
if {[info exists ::env(PIN_ORDER)]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {[$box yMax] >= [$die yMax]} {
            set edge north; set along $x
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south; set along $x
        } elseif {[$box xMin] <= [$die xMin]} {
            set edge west; set along $y
        } else {
            set edge east; set along $y
        }
        lappend pins [list $edge $along [$bterm getName] [[$box getTechLayer] getName] $x $y]
    }
    set file [open $::env(PIN_ORDER) w]
    puts $file "edge,order,pin,layer,x_um,y_um"
    foreach edge {west east north south} {
        set order 0
        foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge along name layer x y
            puts $file [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
            incr order
        }
    }
    close $file
}
