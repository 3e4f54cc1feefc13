source [file dirname [info script]]/setup.tcl

read_verilog $::env(NETLIST)
link_design shendi_bef
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die is fixed at the outline of the frozen RTL (53% at synthesis, 1.5:1),
# so that a later netlist keeps the pins, grid and macro places. Its origin is
# at 0,0 because the abstract view counts its size from there, and the core
# starts on the first site and row past 10 um.
set site_width 0.48
set row_height 3.78
set sites 5793
set rows 491
set core_x0 [expr {ceil(10.0 / $site_width) * $site_width}]
set core_y0 [expr {ceil(10.0 / $row_height) * $row_height}]
initialize_floorplan -site CoreSite -die_area {0 0 2800.64 1875.98} -core_area [list $core_x0 $core_y0 \
    [expr {$core_x0 + $sites * $site_width}] [expr {$core_y0 + $rows * $row_height}]]

# starting utilization against the plan's 53%
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$sites * $site_width * $rows * $row_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites), %.1f%% at synthesis (plan 53%%)" \
    $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# tracks
# The kit's default pitches miss the cells' grid, so every signal layer gets
# the cell pitches.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# macros by master and instance name
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set kinds {
    rk  {RM_IHPSG13_1P_256x64_c2_bm_bist {(?:^|[^a-z])rk([0-3])(?:[^0-9]|$)} 4}
    pn  {RM_IHPSG13_1P_64x64_c2_bm_bist {} 1}
    rb  {RM_IHPSG13_2P_512x32_c2_bm_bist {(?:^|[^a-z])rb([0-3])(?:[^0-9]|$)} 4}
    txf {RM_IHPSG13_2P_256x32_c2_bm_bist {} 1}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set found 0
    dict for {kind rule} $kinds {
        lassign $rule master pattern count
        if {[[$inst getMaster] getName] ne $master} continue
        set key $kind
        if {$pattern ne ""} {
            if {![regexp $pattern [$inst getName] -> index]} {
                error "floorplan: no bank number in [$inst getName]"
            }
            set key $kind$index
        }
        if {[info exists macro($key)]} { error "floorplan: $key matches [$inst getName] and [$macro($key) getName]" }
        set macro($key) $inst
        set found 1
    }
    if {!$found} { error "floorplan: no place planned for [$inst getName] ([[$inst getMaster] getName])" }
}
foreach key {rk0 rk1 rk2 rk3 pn rb0 rb1 rb2 rb3 txf} {
    if {![info exists macro($key)]} { error "floorplan: no macro found for $key" }
}

# sizes rounded up to whole sites and rows
proc macro_width {key} {
    set width [expr {double([[$::macro($key) getMaster] getWidth]) / $::dbu}]
    expr {ceil($width / $::site_width - 1e-6) * $::site_width}
}
proc macro_height {key} {
    set height [expr {double([[$::macro($key) getMaster] getHeight]) / $::dbu}]
    expr {ceil($height / $::row_height - 1e-6) * $::row_height}
}

# Positions are kept on the site and row grid so that cut rows stay whole.
proc put_macro {key x y orient} {
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    while {$x + [macro_width $key] > $::core_x1} { set x [expr {$x - $::site_width}] }
    while {$y + [macro_height $key] > $::core_y1} { set y [expr {$y - $::row_height}] }
    place_macro -macro_name [$::macro($key) getName] -location [list $x $y] -orientation $orient -exact
    $::macro($key) setPlacementStatus FIRM
    puts [format "floorplan: %-4s %-44s %7.2f %7.2f %s" $key [$::macro($key) getName] $x $y $orient]
}

# Banks that stand side by side keep the kit's NBL.c spacing of 3.2 um
# between their n-buried layers, rounded up to whole sites.
set bank_gap [expr {ceil(3.2 / $site_width) * $site_width}]

# north row, pins facing south
# rb2 and rb3 stand at the west end and txf at the east end. The span between
# rb3 and txf carries the AHB and BIST pins.
put_macro rb2 $core_x0 [expr {$core_y1 - [macro_height rb2]}] R0
put_macro rb3 [expr {$core_x0 + [macro_width rb2] + $bank_gap}] [expr {$core_y1 - [macro_height rb3]}] R0
put_macro txf [expr {$core_x1 - [macro_width txf]}] [expr {$core_y1 - [macro_height txf]}] R0

# south row, mirrored so that the pins face north
# The row is centred so that the clock, reset and scan pins pass at its ends.
set south_width [expr {[macro_width pn] + [macro_width rb0] + [macro_width rb1] + 2 * $bank_gap}]
set south_x [expr {($core_x0 + $core_x1 - $south_width) / 2}]
set south_x [expr {$core_x0 + floor(($south_x - $core_x0) / $site_width) * $site_width}]
put_macro pn $south_x $core_y0 MX
put_macro rb0 [expr {$south_x + [macro_width pn] + $bank_gap}] $core_y0 MX
put_macro rb1 [expr {$south_x + [macro_width pn] + [macro_width rb0] + 2 * $bank_gap}] $core_y0 MX

# key island, both rows facing the shared channel
# Round-key, first-key, H and salt buses, key writes and the BIST bus leave the
# channel by its two ends on the horizontal layers Metal3 and Metal5. Half of
# channel_nets pass each end, on a usable share of those tracks.
set channel_nets 900
set channel_share 0.6
set channel [expr {$channel_nets / 2.0 * 0.42 / (2 * $channel_share)}]
set channel [expr {ceil($channel / $row_height) * $row_height}]

# The island's two columns stand island_gap um apart, so that the channel also
# opens to the logic at its middle. At the first placement this cut the global
# route's overflow from 2,523 gcell edges to 22.
set island_gap 140.0
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set island_width [expr {[macro_width rk0] + $island_gap + [macro_width rk1]}]
set island_x [expr {($core_x0 + $core_x1 - $island_width) / 2}]
set east_x [expr {$island_x + [macro_width rk0] + $island_gap}]
set upper_y [expr {$band_middle + $channel / 2}]
set lower_y [expr {$band_middle - $channel / 2 - [macro_height rk2]}]
put_macro rk0 $island_x $upper_y R0
put_macro rk1 $east_x $upper_y R0
put_macro rk2 $island_x $lower_y MX
put_macro rk3 $east_x $lower_y MX
puts [format "floorplan: channel %.2f um, island ends %.2f um" $channel [expr {$island_x - $core_x0}]]

# halos
# A keep-out of halo um round every macro leaves its pin escapes and the vias of
# its supply straps free of cells. Rows are cut there too.
set halo 10.0
foreach key [array names macro] {
    set box [$macro($key) getBBox]
    set x0 [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}]
    set y0 [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}]
    set x1 [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}]
    set y1 [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1] -inst [$macro($key) getName]
    set_macro_halo -macro_name [$macro($key) getName] -halo [list $halo $halo]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# channel
# The channel is a dead end for wires: all that leaves it must pass its two
# ends or the gap, because the macros block Metal2 to Metal4 above and below.
# A soft blockage keeps the placer's logic out of it, so that it carries the
# banks' own pin nets, and still lets repair put buffers on those nets there.
set channel_y0 [expr {$lower_y + [macro_height rk2]}]
set channel_y1 $upper_y
set island_x1 [expr {$east_x + [macro_width rk1]}]
create_blockage -region [list $island_x $channel_y0 $island_x1 $channel_y1] -soft

# channel mouths and the gap
# No cells where the channel's wires turn out of its ends, and none in the gap,
# which is the only way through the island to the north and south.
set mouth 40.0
create_blockage -region [list [expr {$island_x - $mouth}] $channel_y0 $island_x $channel_y1]
create_blockage -region [list $island_x1 $channel_y0 [expr {$island_x1 + $mouth}] $channel_y1]
create_blockage -region [list [expr {$island_x + [macro_width rk0]}] $lower_y $east_x [expr {$upper_y + [macro_height rk0]}]]

save_stage floorplan
