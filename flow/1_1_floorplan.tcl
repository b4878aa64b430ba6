# Floorplan

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

# Read the design
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design nautical_cc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clean_name {inst} {
    return [string map {\\ ""} [$inst getName]]
}

# Scan twin of a plain flop master, or "" for any other master
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge rest]} {
        return SDF${edge}${rest}
    }
    return ""
}

# Count the flops that the scan swap will change
set flops 0
set sync_flops 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} { continue }
    if {[regexp $scan_sync_pattern [clean_name $inst]]} {
        incr sync_flops
    } else {
        incr flops
    }
}
puts [format "Floorplan: %d scan flops, %d synchronizer flops left plain" $flops $sync_flops]

# Sum the area that placement starts from: every cell with each flop at its
# scan twin's size, the macros and the AND gates that end the chains
proc master_area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set start_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![regexp $scan_sync_pattern [clean_name $inst]]} {
        set master [$db findMaster $twin]
    }
    set start_area [expr {$start_area + [master_area $master]}]
}
set start_area [expr {$start_area + $scan_chains * [master_area [$db findMaster AND2x2_ASAP7_75t_L]]}]

# Size the core at the starting utilization and aspect, taps included
# A row holds a tap about every tap_distance and one at each end.
set tap_area [master_area [$db findMaster $tap_master]]
set core_area [expr {$start_area / $utilization}]
for {set round 0} {$round < 3} {incr round} {
    set width [expr {sqrt($aspect * $core_area)}]
    set rows [expr {int(round($width / $aspect / $row_height))}]
    set sites [expr {int(round($width / $site_width))}]
    set taps [expr {$rows * (int($width / $tap_distance) + 3)}]
    set core_area [expr {($start_area + $taps * $tap_area) / $utilization}]
}
puts [format "Floorplan: %.1f um2 of cells, scan flops and macros, about %d taps" $start_area $taps]
puts [format "Floorplan: %d rows of %d sites sized at %.0f%% utilization" $rows $sites [expr {100 * $utilization}]]

# Keep the released core
if {[dict exists $released_cores $outline_cell]} {
    lassign [dict get $released_cores $outline_cell] sites rows
    puts [format "Floorplan: %s keeps its released core of %d rows of %d sites" $outline_cell $rows $sites]
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), aspect %.3f, area %.1f um2" \
    $core_width $core_height $rows $sites [expr {$core_width / $core_height}] [expr {$core_width * $core_height}]]

# Put the die's lower left corner at the origin, with the core on the site and row grid
set core_lx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_ly [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_lx}]
set die_height [expr {$core_height + 2 * $core_ly}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly [expr {$core_lx + $core_width}] [expr {$core_ly + $core_height}]] -site $site
puts [format "Floorplan: die %.3f x %.3f um from the origin" $die_width $die_height]
source $track_script
align_tracks

set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {round($pin_channel * $dbu)}]

# Find the macros by master and name
set lanes 0
set lmem_count 0
set macro_by_key [dict create]
foreach inst [$block getInsts] {
    if {[lsearch -exact $macro_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    set name [clean_name $inst]
    if {[regexp {^u_raw([0-9]+)\.} $name -> index]} {
        set key raw$index
    } elseif {[regexp {^u_(r[12])\.} $name -> which]} {
        set key $which
    } elseif {[regexp {^g_lmem\[([0-9]+)\]\.} $name -> index]} {
        set key lmem$index
        set lmem_count [expr {max($lmem_count, $index + 1)}]
    } elseif {[regexp {^g_trial\[([0-9]+)\]\.} $name -> index]} {
        set key trial$index
        set lanes [expr {max($lanes, $index + 1)}]
    } elseif {[regexp {^u_queue([0-9]+)\.} $name -> index]} {
        set key queue$index
    } else {
        error "macro $name has no place in the floorplan"
    }
    dict set macro_by_key $key $inst
}
puts "Floorplan: [dict size $macro_by_key] macros, $lanes lanes, $lmem_count L memories"

# Order each row west to east
# Lane k works from L memory k/2, so its trial memory shares that memory's row.
set north_middle [list r1]
set south_middle [list r2]
for {set i 0} {$i < $lmem_count} {incr i} {
    if {$i % 2 == 0} { lappend north_middle lmem$i } else { lappend south_middle lmem$i }
}
for {set k 0} {$k < $lanes} {incr k} {
    if {($k / 2) % 2 == 0} { lappend north_middle trial$k } else { lappend south_middle trial$k }
}

proc pairs_of {keys} {
    set result {}
    for {set i 0} {$i < [llength $keys]} {incr i 2} {
        lappend result [lrange $keys $i [expr {$i + 1}]]
    }
    return $result
}

set rows_plan [dict create \
    north [concat [list {raw0 raw1}] [pairs_of $north_middle] [list {queue0 queue1}]] \
    south [concat [list {raw2 raw3}] [pairs_of $south_middle] [list {queue2 queue3}]]]

# Distance inward that puts the macro's M4 pins on M4 tracks
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_ew]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]

# M5 tracks, which reach the register file pins from above
# An R0 or MX macro whose pin edge lies just outside an M5 track leaves the
# router one landing track inside the pin and the next beside the macro's M4
# supply rails (599 markers at u_raw1 and u_raw3), so the east macro of each
# pair is moved east until its pin edge lies 12 nm east of a track.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_first [lindex [$m5_grid getGridX] 0]
set m5_pitch [expr {[lindex [$m5_grid getGridX] 1] - $m5_first}]
set pin_edge_offset [expr {round(0.012 * $dbu)}]

proc pin_edge_x {x} {
    global m5_first m5_pitch pin_edge_offset
    set tracks [expr {int(ceil(double($x - $m5_first - $pin_edge_offset) / $m5_pitch))}]
    return [expr {$m5_first + $tracks * $m5_pitch + $pin_edge_offset}]
}

# The west macro of a pair is mirrored, so its pin edge is its east edge: the
# same rule, mirrored, puts that edge 12 nm west of an M5 track (the first
# whole sign-off run found 46 M4 spacing markers at the pin edge of u_raw2).
proc west_pin_edge_x {x} {
    global m5_first m5_pitch pin_edge_offset
    set tracks [expr {int(ceil(double($x + $pin_edge_offset - $m5_first) / $m5_pitch))}]
    return [expr {$m5_first + $tracks * $m5_pitch - $pin_edge_offset}]
}

proc track_offset {inst} {
    global m4_first m4_pitch
    set box [[$inst findITerm {rdata_out[0]}] getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set below [expr {($center - $m4_first) % $m4_pitch}]
    return [expr {[$inst getOrient] in {MY R0} ? $below : ($m4_pitch - $below) % $m4_pitch}]
}

# Place the pairs
# The west macro of a pair is mirrored so that both pin edges face the shared channel.
set placed 0
set channels {}
if {$floorplan_style eq "rows"} {
dict for {row pairs} $rows_plan {
    set widths {}
    set total 0
    foreach pair $pairs {
        set width $channel
        foreach key $pair {
            if {![dict exists $macro_by_key $key]} { error "macro $key is missing" }
            incr width [[[dict get $macro_by_key $key] getMaster] getWidth]
        }
        lappend widths $width
        incr total $width
    }
    set gaps [expr {[llength $pairs] - 1}]
    # Each macro may move east by up to one M5 track to put its pin edge on the grid
    set free [expr {$core_ux - $core_lx - $total - [llength $pairs] * 2 * $m5_pitch}]
    if {$free < $gaps * 2 * $halo} {
        error "row $row needs [expr {$total / double($dbu)}] um and the core is [expr {($core_ux - $core_lx) / double($dbu)}] um wide"
    }
    set gap [expr {$gaps > 0 ? $free / $gaps : 0}]
    set x $core_lx
    foreach pair $pairs width $widths {
        set west [dict get $macro_by_key [lindex $pair 0]]
        set west_width [[$west getMaster] getWidth]
        set orients [expr {$row eq "north" ? {MY R0} : {R180 MX}}]
        set west_x [expr {[west_pin_edge_x [expr {$x + $west_width}]] - $west_width}]
        set xs [list $west_x [pin_edge_x [expr {$west_x + $west_width + $channel}]]]
        foreach key $pair orient $orients macro_x $xs {
            # A lone macro at an odd count takes the west place, pins toward its channel
            if {$key eq ""} { continue }
            set inst [dict get $macro_by_key $key]
            set height [[$inst getMaster] getHeight]
            set macro_y [expr {$row eq "north" ? $core_uy - $height : $core_ly}]
            $inst setOrient $orient
            $inst setLocation $macro_x $macro_y
            set shift [expr {[track_offset $inst] * ($row eq "north" ? -1 : 1)}]
            $inst setLocation $macro_x [expr {$macro_y + $shift}]
            $inst setPlacementStatus FIRM
            incr placed
        }
        set channel_lx [expr {$west_x + $west_width}]
        set channel_ux [lindex $xs 1]
        set channel_height 0
        foreach key $pair {
            set channel_height [expr {max($channel_height, [[[dict get $macro_by_key $key] getMaster] getHeight])}]
        }
        if {$row eq "north"} {
            lappend channels [list $channel_lx [expr {$core_uy - $channel_height}] $channel_ux $core_uy]
        } else {
            lappend channels [list $channel_lx $core_ly $channel_ux [expr {$core_ly + $channel_height}]]
        }
        set pair_end [expr {$channel_ux + ([llength $pair] > 1 && [lindex $pair 1] ne "" ? [[[dict get $macro_by_key [lindex $pair 1]] getMaster] getWidth] : 0)}]
        set x [expr {$pair_end + $gap}]
    }
}
} else {

# Columns: the north row's pairs stand in the east column and the south row's in
# the west column, north to south, each flush with its core edge. The channels
# open to the north and south, so each pair turns its read data end toward the
# column's middle: pairs in the north half are R0 and MY, those in the south half
# MX and R180, as the north and south rows are.
set pair_gap_dbu [expr {round($pair_gap_min * $dbu)}]
dict for {row pairs} $rows_plan {
    set column [expr {$row eq "north" ? "east" : "west"}]
    set heights {}
    set total 0
    foreach pair $pairs {
        set height 0
        foreach key $pair {
            if {$key eq ""} { continue }
            if {![dict exists $macro_by_key $key]} { error "macro $key is missing" }
            set height [expr {max($height, [[[dict get $macro_by_key $key] getMaster] getHeight])}]
        }
        lappend heights $height
        incr total $height
    }
    set gaps [expr {[llength $pairs] - 1}]
    # Each pair may move by up to one M4 track to put its read data on a track
    set free [expr {$core_uy - $core_ly - $total}]
    if {$free - [llength $pairs] * $m4_pitch < $gaps * $pair_gap_dbu} {
        error "$column column needs [expr {$total / double($dbu)}] um of macros and gaps of $pair_gap_min um, and the core is [expr {($core_uy - $core_ly) / double($dbu)}] um tall"
    }
    set gap [expr {$gaps > 0 ? $free / $gaps : 0}]
    set top $core_uy
    set index 0
    foreach pair $pairs height $heights {
        set north_half [expr {2 * $index < [llength $pairs]}]
        set orients [expr {$north_half ? {MY R0} : {R180 MX}}]
        lassign $pair west_key east_key
        # A lone macro takes the place at the core edge, pins toward its channel
        if {$east_key eq "" && $column eq "east"} {
            set east_key $west_key
            set west_key ""
        }
        set west_width [expr {$west_key eq "" ? 0 : [[[dict get $macro_by_key $west_key] getMaster] getWidth]}]
        set east_width [expr {$east_key eq "" ? 0 : [[[dict get $macro_by_key $east_key] getMaster] getWidth]}]
        if {$column eq "west"} {
            set west_x [expr {[west_pin_edge_x [expr {$core_lx + $west_width}]] - $west_width}]
            set east_x [pin_edge_x [expr {$west_x + $west_width + $channel}]]
        } else {
            # From the east core edge inward, each pin edge on the first grid point inside
            set east_x [pin_edge_x [expr {$core_ux - $east_width - $m5_pitch + 1}]]
            set west_x [expr {[west_pin_edge_x [expr {$east_x - $channel - $m5_pitch + 1}]] - $west_width}]
        }
        foreach key [list $west_key $east_key] orient $orients macro_x [list $west_x $east_x] {
            if {$key eq ""} { continue }
            set inst [dict get $macro_by_key $key]
            set macro_height [[$inst getMaster] getHeight]
            set macro_y [expr {$north_half ? $top - $macro_height : $top - $height}]
            $inst setOrient $orient
            $inst setLocation $macro_x $macro_y
            set shift [expr {[track_offset $inst] * ($north_half ? -1 : 1)}]
            $inst setLocation $macro_x [expr {$macro_y + $shift}]
            $inst setPlacementStatus FIRM
            incr placed
        }
        lappend channels [list [expr {$west_x + $west_width}] [expr {$top - $height}] $east_x $top]
        puts [format "Floorplan: %s column pair %d (%s, %s) from %.3f to %.3f um, %s" $column $index \
            [expr {$west_key eq "" ? "empty" : $west_key}] [expr {$east_key eq "" ? "empty" : $east_key}] \
            [expr {($top - $height) / double($dbu)}] [expr {$top / double($dbu)}] [join $orients /]]
        set top [expr {$top - $height - $gap}]
        incr index
    }
    puts [format "Floorplan: %s column gaps of %.3f um" $column [expr {$gap / double($dbu)}]]
}
}
if {$placed != [dict size $macro_by_key]} {
    error "placed $placed of [dict size $macro_by_key] macros"
}

# Report macro places
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    puts [format "Floorplan: macro %-28s %-4s (%.3f, %.3f) to (%.3f, %.3f)" [clean_name $inst] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Set halos and fix the macros
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        odb::dbBox_create $inst $halo $halo $halo $halo
        $inst setPlacementStatus FIRM
    }
}

# Keep logic out of the pin channels
# The blockage is soft, so repair can still put hold buffers next to the macro pins.
foreach box $channels {
    lassign $box lx ly ux uy
    set blockage [odb::dbBlockage_create $block $lx $ly $ux $uy]
    $blockage setSoft
}
puts "Floorplan: [llength $channels] soft blockages over the pin channels"

# Cut rows and insert taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin places
proc bus_sorted {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { lappend names $name }
    }
    return [lsort -command bus_compare $names]
}

proc bus_compare {a b} {
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - index_a
    regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - index_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    if {$index_a eq ""} { set index_a -1 }
    if {$index_b eq ""} { set index_b -1 }
    return [expr {$index_a - $index_b}]
}

# Free spans of an edge: the edge minus every macro that lies within reach of it
proc free_spans {edge reach} {
    global block dbu halo core_lx core_ly core_ux core_uy
    if {$edge in {north south}} {
        set spans [list [list $core_lx $core_ux]]
    } else {
        set spans [list [list $core_ly $core_uy]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        switch $edge {
            west  { set near [expr {[$box xMin] - $core_lx < $reach}]; set lo [$box yMin]; set hi [$box yMax] }
            east  { set near [expr {$core_ux - [$box xMax] < $reach}]; set lo [$box yMin]; set hi [$box yMax] }
            south { set near [expr {[$box yMin] - $core_ly < $reach}]; set lo [$box xMin]; set hi [$box xMax] }
            north { set near [expr {$core_uy - [$box yMax] < $reach}]; set lo [$box xMin]; set hi [$box xMax] }
        }
        if {!$near} { continue }
        set lo [expr {$lo - 2 * $halo}]
        set hi [expr {$hi + 2 * $halo}]
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$hi <= $a || $lo >= $b} { lappend cut $span; continue }
            if {$lo > $a} { lappend cut [list $a $lo] }
            if {$hi < $b} { lappend cut [list $hi $b] }
        }
        set spans $cut
    }
    return $spans
}

# Spread pins evenly over one span
proc spread_pins {names edge span layer} {
    global dbu die_lx die_ly die_ux die_uy
    lassign $span lo hi
    set step [expr {($hi - $lo) / double([llength $names] + 1)}]
    set position [expr {$lo + $step}]
    foreach name $names {
        set along [expr {$position / double($dbu)}]
        switch $edge {
            west  { set location [list [expr {$die_lx / double($dbu)}] $along] }
            east  { set location [list [expr {$die_ux / double($dbu)}] $along] }
            south { set location [list $along [expr {$die_ly / double($dbu)}]] }
            north { set location [list $along [expr {$die_uy / double($dbu)}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

# Walk pins along the free spans of the south or west edge from a start point,
# one pitch apart, toward higher (1) or lower (-1) coordinates
proc walk_pins {names edge spans start direction pitch layer} {
    global dbu die_lx die_ly die_ux die_uy
    set position $start
    set low_end [expr {$edge eq "south" ? $die_lx : $die_ly}]
    set high_end [expr {$edge eq "south" ? $die_ux : $die_uy}]
    foreach name $names {
        set inside 0
        while {!$inside} {
            set position [expr {$position + $direction * $pitch}]
            if {$position < $low_end || $position > $high_end} { error "no room on the $edge edge for pin $name" }
            foreach span $spans {
                lassign $span low high
                if {$position >= $low + $pitch && $position <= $high - $pitch} { set inside 1 }
            }
        }
        if {$edge eq "south"} {
            set location [list [expr {$position / double($dbu)}] [expr {$die_ly / double($dbu)}]]
        } else {
            set location [list [expr {$die_lx / double($dbu)}] [expr {$position / double($dbu)}]]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

set die [$block getDieArea]
set die_lx [$die xMin]
set die_ly [$die yMin]
set die_ux [$die xMax]
set die_uy [$die yMax]
set reach [expr {round(20 * $dbu)}]
set edge_layers [dict create west $pin_layer_ew east $pin_layer_ew south $pin_layer_ns north $pin_layer_ns]

# Spans of an edge long enough for a port
# A pair's pin channel that meets an edge leaves a short span between its two
# macros, which takes none of the wide ports.
proc port_spans {edge reach} {
    set spans {}
    foreach span [free_spans $edge $reach] {
        lassign $span low high
        if {$high - $low >= $reach} { lappend spans $span }
    }
    return $spans
}

# Place the tile port on its edge
set tile_spans [port_spans $tile_edge $reach]
if {[llength $tile_spans] != 1} { error "$tile_edge edge spans: $tile_spans" }
set tile_pins [concat [bus_sorted tile_valid] [bus_sorted tile_ready] [bus_sorted tile_last] \
    [bus_sorted {tile_addr*}] [bus_sorted {tile_data*}]]
spread_pins $tile_pins $tile_edge [lindex $tile_spans 0] [dict get $edge_layers $tile_edge]

# Place the line port on its edge
set line_spans [port_spans $line_edge $reach]
if {[llength $line_spans] != 1} { error "$line_edge edge spans: $line_spans" }
set line_pins [concat [bus_sorted line_valid] [bus_sorted line_ready] [bus_sorted line_last] \
    [bus_sorted {line_addr*}] [bus_sorted {line_data*}]]
spread_pins $line_pins $line_edge [lindex $line_spans 0] [dict get $edge_layers $line_edge]

# Place the clock at the middle of its edge and the register port, scan and resets beside it
set control_spans [free_spans $control_edge $reach]
set control_layer [dict get $edge_layers $control_edge]
set pitch [expr {round($control_pin_pitch * $dbu)}]
if {$control_edge eq "south"} {
    set middle [expr {($core_lx + $core_ux) / 2}]
} else {
    set middle [expr {($core_ly + $core_uy) / 2}]
}
set clock_at ""
foreach span $control_spans {
    lassign $span low high
    if {$middle >= $low && $middle <= $high} { set clock_at $middle }
}
if {$clock_at eq ""} { error "the middle of the $control_edge edge is under a macro" }
walk_pins [bus_sorted clk] $control_edge $control_spans [expr {$clock_at + $pitch}] -1 $pitch $control_layer
if {$control_edge eq "south"} {
    # Register port west of the clock, scan and resets east
    set cfg_pins [concat [bus_sorted cfg_clk] [bus_sorted cfg_rst_n] [bus_sorted cfg_req] [bus_sorted cfg_ack] \
        [bus_sorted cfg_write] [bus_sorted {cfg_addr*}] [bus_sorted {cfg_wdata*}] [bus_sorted {cfg_rdata*}]]
    walk_pins $cfg_pins south $control_spans [expr {$clock_at - 2 * $pitch}] -1 $pitch $control_layer
    set scan_pins [concat [bus_sorted rst_n] [bus_sorted scan_en] [bus_sorted scan_mode] \
        [bus_sorted {scan_in*}] [bus_sorted {scan_out*}]]
    walk_pins $scan_pins south $control_spans [expr {$clock_at + 2 * $pitch}] 1 $pitch $control_layer
} else {
    # The register port's request side, the core reset and the scan controls north
    # of the clock, the read data and the chains south, so that the clock sits at
    # the middle of the group (46 pins north, 50 south)
    set north_pins [concat [bus_sorted cfg_clk] [bus_sorted cfg_rst_n] [bus_sorted cfg_req] [bus_sorted cfg_ack] \
        [bus_sorted cfg_write] [bus_sorted {cfg_addr*}] [bus_sorted {cfg_wdata*}] \
        [bus_sorted rst_n] [bus_sorted scan_en] [bus_sorted scan_mode]]
    walk_pins $north_pins west $control_spans [expr {$clock_at + 2 * $pitch}] 1 $pitch $control_layer
    set south_pins [concat [bus_sorted {cfg_rdata*}] [bus_sorted {scan_in*}] [bus_sorted {scan_out*}]]
    walk_pins $south_pins west $control_spans [expr {$clock_at - 2 * $pitch}] -1 $pitch $control_layer
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed_pin 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} { set placed_pin 1 }
    }
    if {!$placed_pin} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a place: $unplaced" }
puts "Floorplan: [llength [$block getBTerms]] ports placed"

# Report the starting utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set twin [scan_twin [$master getName]]
    if {$twin ne "" && ![regexp $scan_sync_pattern [clean_name $inst]]} {
        set twin_master [$db findMaster $twin]
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
    }
    set used [expr {$used + $area}]
}
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
set used [expr {$used + $scan_chains * [$and_master getWidth] * [$and_master getHeight] / double($dbu * $dbu)}]
set core_um2 [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) / double($dbu * $dbu)}]
puts [format "Floorplan: utilization at the start of placement %.2f%% (cells, scan flops, taps and macros over the core)" \
    [expr {100.0 * $used / $core_um2}]]

set_routing_layers -signal $signal_layers -clock $clock_layers

write_db $out/1_1_floorplan.odb
write_def $out/1_1_floorplan.def
