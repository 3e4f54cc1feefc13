# spare cells for metal-only changes
# Each cluster is one row of gates and a tie cell that holds every input low.
# No output is connected. Clusters sit on a square lattice over the logic,
# clear of the macros, their halos, the key channel and the blocked gap and
# mouths. Spare flops are left out: with its clock tied, a flop is an
# unclocked register, which the constraint checks refuse.
set spare_gates {
    nand2 sg13g2_nand2_2 nand2 sg13g2_nand2_2 nor2 sg13g2_nor2_2 nor2 sg13g2_nor2_2
    inv sg13g2_inv_4 inv sg13g2_inv_4 buf sg13g2_buf_4 buf sg13g2_buf_4
    mux2 sg13g2_mux2_2 xor2 sg13g2_xor2_1 tie sg13g2_tielo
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
proc spare_row_cells {block row x prefix cells tie_net} {
    set site [[$row getSite] getWidth]
    set x [expr {[[$row getBBox] xMin] + (($x - [[$row getBBox] xMin]) / $site) * $site}]
    set y [[$row getBBox] yMin]
    set index 0
    foreach {kind master_name} $cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$kind eq "tie"} {
            [$inst findITerm L_LO] connect $tie_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $tie_net }
            }
        }
        incr x [$master getWidth]
        incr index
    }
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
# cells asks for.
proc place_spare_cells {block cell_count} {
    set dbu [$block getDbUnitsPerMicron]
    set per_cluster [expr {[llength $::spare_gates] / 2}]
    set clusters [expr {int(ceil(0.01 * $cell_count / $per_cluster))}]
    set width [spare_width $block $::spare_gates]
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
    foreach site $sites {
        lassign $site x row
        set prefix spare_$index
        set tie_net [odb::dbNet_create $block ${prefix}_tie]
        spare_row_cells $block $row $x $prefix $::spare_gates $tie_net
        incr index
    }
    global_connect
    puts [format "spare: %d clusters of %d cells for %d cells, lattice pitch %.1f um" \
        $index $per_cluster $cell_count [expr {double($pitch) / $dbu}]]
}
