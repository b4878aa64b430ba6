# Spare cells

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height_dbu [expr {round($row_height * $dbu)}]

# Group contents, in the order they are laid along the row
set spare_suffix _ASAP7_75t_L
set spare_gates {
    inv_0 INVx1 inv_1 INVx1 nand2_0 NAND2xp5 nand2_1 NAND2xp5 nor2_0 NOR2xp33 nor2_1 NOR2xp33
    nand3 NAND3xp33 nor3 NOR3xp33 aoi22 AOI22xp5 oai22 OAI22xp5 xor2 XOR2xp5 buf BUFx2
}
set spare_flop {dff DFFHQNx1}
set spare_tie {tie TIELOx1}
set spare_pitch $::env(SPARE_PITCH)

set masters {}
foreach {name cell} [concat $spare_gates $spare_flop $spare_tie] {
    set master [$db findMaster $cell$spare_suffix]
    if {$master eq "NULL"} { error "no master $cell$spare_suffix" }
    dict set masters $name $master
}
set group_width 0
dict for {name master} $masters { incr group_width [$master getWidth] }

# Collect the places a group must not take: macros with their halos, and the
# pin channels' soft blockages
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { error "macro [$inst getName] has no halo" }
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
set macro_keepouts [llength $keepouts]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Spares: [llength $keepouts] keep-out boxes, $macro_keepouts of them macros with halos"

# A group's row span is free when it lies inside one row and outside every
# keep-out; the row's start and orientation are returned for it
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
proc free_row {lx y ux} {
    global row_spans keepouts row_height_dbu fixed_spans
    if {![dict exists $row_spans $y]} { return {} }
    if {[dict exists $fixed_spans $y]} {
        foreach span [dict get $fixed_spans $y] {
            if {$ux > [lindex $span 0] && $lx < [lindex $span 1]} { return {} }
        }
    }
    set found {}
    foreach span [dict get $row_spans $y] {
        if {$lx >= [lindex $span 0] && $ux <= [lindex $span 1]} { set found $span; break }
    }
    if {$found eq ""} { return {} }
    foreach box $keepouts {
        lassign $box klx kly kux kuy
        if {$ux > $klx && $lx < $kux && $y + $row_height_dbu > $kly && $y < $kuy} { return {} }
    }
    return $found
}

# Index the cells that legalization cannot move (taps and row ends), where no
# group may stand
set fixed_spans [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} { continue }
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# Bin the placed cells' area, so that each group can take the least crowded
# spot near its grid point
set bin [expr {round(2.0 * $dbu)}]
set occupancy [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]"
    dict incr occupancy $key [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu / 1000)}]
}
proc crowding {x y} {
    global bin occupancy
    set total 0
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$x / $bin + $i}],[expr {$y / $bin + $j}]"
            if {[dict exists $occupancy $key]} { incr total [dict get $occupancy $key] }
        }
    }
    return $total
}

# Lay the grid over the core, a pitch apart and half a pitch in from its edges
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set core_lx [$core xMin]
set core_ly [$core yMin]
set site_dbu [expr {round($site_width * $dbu)}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
puts "Spares: grid of $columns by $grid_rows points at [format %.2f [expr {$step_x / $dbu}]] by [format %.2f [expr {$step_y / $dbu}]] um"

# Take, for each grid square, the free row span nearest to its center,
# preferring the least crowded of the spans within 2 um of it. A square that a
# macro or a pin channel covers moves its group to the free part of the
# square, and a square with no free span gets no group.
set half_x [expr {round($step_x / 2)}]
set half_y [expr {round($step_y / 2)}]
set near [expr {round(2.0 * $dbu)}]
set step $site_dbu
set places {}
set moved 0
set dropped 0
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set gx [expr {round([$core xMin] + ($i + 0.5) * $step_x)}]
        set gy [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
        set best {}
        set first_row [expr {$core_ly + (($gy - $half_y - $core_ly + $row_height_dbu - 1) / $row_height_dbu) * $row_height_dbu}]
        for {set y $first_row} {$y + $row_height_dbu <= $gy + $half_y} {incr y $row_height_dbu} {
            for {set dx [expr {-$half_x}]} {$dx <= $half_x} {incr dx $step} {
                set lx [expr {$gx + $dx - $group_width / 2}]
                set lx [expr {$core_lx + (($lx - $core_lx) / $site_dbu) * $site_dbu}]
                set center [expr {$lx + $group_width / 2}]
                if {$center <= $gx - $half_x || $center >= $gx + $half_x} { continue }
                set distance [expr {abs($lx + $group_width / 2 - $gx) + abs($y + $row_height_dbu / 2 - $gy)}]
                set row [free_row $lx $y [expr {$lx + $group_width}]]
                if {$row eq ""} { continue }
                set score [expr {$distance <= $near ? [crowding [expr {$lx + $group_width / 2}] $y] : 1e12 + $distance}]
                if {$best eq "" || $score < [lindex $best 0] || ($score == [lindex $best 0] && $distance < [lindex $best 3])} {
                    set best [list $score $lx $y $distance [lindex $row 2]]
                }
            }
        }
        if {$best eq ""} { incr dropped; continue }
        if {[lindex $best 3] > $near} { incr moved }
        lappend places [list [lindex $best 1] [lindex $best 2] [lindex $best 4]]
        dict lappend fixed_spans [lindex $best 2] [list [lindex $best 1] [expr {[lindex $best 1] + $group_width}]]
    }
}
puts "Spares: [llength $places] groups, $moved moved beyond 2 um from their square's center by a keep-out, $dropped squares with no room"

# Create each group, its gates and flop tied low by its own tie cell, the flop
# clocked by clk ahead of any gate. The groups are laid on their rows' sites
# and held there as firm cells, so that legalization moves the logic around
# them and no group is pushed into a pin channel.
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} { error "clk has no net" }
set index 0
set cells 0
set area 0
foreach place $places {
    lassign $place lx y orient
    set prefix [format spare_g%03d $index]
    set tie [odb::dbInst_create $block [dict get $masters tie] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set x $lx
    foreach name [dict keys $masters] {
        set inst [expr {$name eq "tie" ? $tie : [odb::dbInst_create $block [dict get $masters $name] ${prefix}_$name]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} { continue }
            if {![$iterm isInputSignal]} { continue }
            if {$name eq "dff" && [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$name ne "dff"} { $inst setDoNotTouch 1 }
        set master [$inst getMaster]
        incr x [$master getWidth]
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    $tie_net setDoNotTouch 1
    incr index
}
puts "Spares: $index groups of [dict size $masters] cells, $cells cells, [format %.2f $area] um2"

# Power the new cells
global_connect

write_db $out/3_1_spares.odb
