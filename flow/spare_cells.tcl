# spare cells for metal-only changes
# Each cluster is one row of gates followed by the tie cells that hold every
# input low. No output is connected. Clusters sit on a square lattice over the
# logic, clear of the macros, their halos, the key channel and the blocked gap
# and mouths. Spare flops are left out: with its clock tied, a flop is an
# unclocked register, which the constraint checks refuse.
set spare_gates {
    nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
    inv sg13g2_inv_4 inv sg13g2_inv_4 buf sg13g2_buf_4 buf sg13g2_buf_4
    mux2 sg13g2_mux2_2 xor2 sg13g2_xor2_1
}

# A tie cell drives no more inputs than the cells' fanout limit, so that
# repair has no reason to buffer a tie net. The tie nets are also kept from
# repair, because a buffer there must be cut out before a spare is used.
set spare_tie_fanout 8

proc spare_inputs {cells} {
    set count 0
    foreach {kind master_name} $cells {
        foreach mterm [[[ord::get_db] findMaster $master_name] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr count }
        }
    }
    return $count
}

proc spare_cells {} {
    set ties [expr {([spare_inputs $::spare_gates] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    set cells $::spare_gates
    for {set index 0} {$index < $ties} {incr index} { lappend cells tie sg13g2_tielo }
    return $cells
}

proc spare_row_at {block y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y} { return $row }
    }
    return ""
}

proc spare_width {block cells} {
    set width 0
    foreach {kind master} $cells { incr width [[[ord::get_db] findMaster $master] getWidth] }
    return $width
}

proc spare_free {block x0 y0 x1 y1} {
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 0 }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} { return 0 }
    }
    return 1
}

# cells of a row from x, in the row's orientation
# The gates' inputs go in row order to the tie nets, eight to a net. Returns
# the tie nets.
proc spare_row_cells {block row x prefix cells} {
    set site [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    set y [[$row getBBox] yMin]
    set index 0
    set inputs {}
    set ties {}
    foreach {kind master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
            lappend ties $inst
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
        }
        incr x [$master getWidth]
        incr index
    }

    set nets {}
    foreach tie $ties {
        set net [odb::dbNet_create $block ${prefix}_tie_[llength $nets]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs 0 $::spare_tie_fanout-1] { $iterm connect $net }
        set inputs [lrange $inputs $::spare_tie_fanout end]
        lappend nets $net
    }
    if {[llength $inputs]} { error "spare: [llength $inputs] inputs of $prefix left without a tie cell" }
    return $nets
}

proc spare_sites {block pitch width row_height} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set margin [expr {20 * $dbu}]
    set sites {}
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
            set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
            set row [spare_row_at $block $row_y]
            if {$row eq ""} continue
            set x1 [expr {$x + $width}]
            if {$x < [[$row getBBox] xMin] || $x1 > [[$row getBBox] xMax]} continue
            if {![spare_free $block [expr {$x - $margin}] [expr {$row_y - $margin}] [expr {$x1 + $margin}] \
                    [expr {$row_y + $row_height + $margin}]]} continue
            lappend sites [list $x $row]
        }
    }
    return $sites
}

# The lattice is drawn finer until it holds the clusters that 1% of the
# cells asks for. A cluster is counted as its gates and one tie cell, as it
# was before the ties were split, so that the lattice and the spare gates
# stay where they were.
proc place_spare_cells {block cell_count} {
    set dbu [$block getDbUnitsPerMicron]
    set cells [spare_cells]
    set per_cluster [expr {[llength $::spare_gates] / 2 + 1}]
    set clusters [expr {int(ceil(0.01 * $cell_count / $per_cluster))}]
    set width [spare_width $block $cells]
    set row_height [[[lindex [$block getRows] 0] getBBox] dy]

    set free_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
    }
    set pitch [expr {int(sqrt($free_area / $clusters))}]
    while {[llength [set sites [spare_sites $block $pitch $width $row_height]]] < $clusters} {
        set pitch [expr {int($pitch * 0.97)}]
    }

    set index 0
    set tie_nets {}
    foreach site $sites {
        lassign $site x row
        lappend tie_nets {*}[spare_row_cells $block $row $x spare_$index $cells]
        incr index
    }
    global_connect
    set_dont_touch [get_nets [lmap net $tie_nets { $net getName }]]
    puts [format "spare: %d clusters of %d gates for %d cells, %d tie nets, lattice pitch %.1f um" \
        $index [expr {[llength $::spare_gates] / 2}] $cell_count [llength $tie_nets] [expr {double($pitch) / $dbu}]]
}
