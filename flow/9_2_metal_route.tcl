# Metal-only ECO: route of the changed nets alone

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set reports $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $out/9_1_cut.def

set block [ord::get_db_block]

# Read the nets to route and the pins that join wired nets
set routed [dict create]
set extended [dict create]
set channel [open $reports/metal_nets.txt]
while {[gets $channel line] >= 0} {
    lassign $line kind name inst pin
    if {$kind eq "route"} { dict set routed $name 1 }
    if {$kind eq "extend"} { dict lappend extended $name [list $inst $pin] }
}
close $channel
puts "Metal route: [dict size $routed] new nets, [dict size $extended] wired nets to extend"

# Copy the shapes of a net's wiring, but for one left out, to special wiring of a net
proc hold_wiring {net holder {left_out {}}} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $holder ROUTED]
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    set count 0
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] STRIPE
        } else {
            set rect [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$rect eq $left_out} { continue }
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
        }
        incr count
    }
    odb::dbWire_destroy $wire
    $holder setSpecial
    return $count
}

# Wire segment on M2 to M4 of a net nearest to a point, by Manhattan distance
# A square patch, such as a via's landing, leaves the router no access point,
# so only segments at least twice as long as wide are taken.
proc nearest_segment {net x y} {
    set itr [odb::dbWireShapeItr]
    $itr begin [$net getWire]
    set shape [odb::dbShape]
    set best ""
    while {[$itr next $shape]} {
        if {[$shape isVia]} { continue }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {M2 M3 M4}} { continue }
        set long [expr {max([$shape getDX], [$shape getDY])}]
        set wide [expr {min([$shape getDX], [$shape getDY])}]
        if {$long < 2 * $wide} { continue }
        set dx [expr {$x < [$shape xMin] ? [$shape xMin] - $x : ($x > [$shape xMax] ? $x - [$shape xMax] : 0)}]
        set dy [expr {$y < [$shape yMin] ? [$shape yMin] - $y : ($y > [$shape yMax] ? $y - [$shape yMax] : 0)}]
        if {$best eq "" || $dx + $dy < [lindex $best 1]} {
            set best [list [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [expr {$dx + $dy}]]
        }
    }
    if {$best eq ""} { error "[$net getName] has no wire on M2 to M4" }
    return [lindex $best 0]
}

# Route a branch from each new pin of a wired net to the nearest segment of
# its wiring on M2 to M4. The rest of the wiring moves to a special holder net,
# so that the router keeps it, and the segment becomes a pin of the net, which
# then has only the two ends of the branch. Where the holder meets the segment
# the router reports a short between the two, which are one net once the
# branch is spliced back.
set holders [dict create]
set anchors [dict create]
set pin_owner [dict create]
set index 0
dict for {name pins} $extended {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] eq "NULL"} {
        puts "Metal route: $name kept no wiring when it was cut back, and is routed whole"
        continue
    }
    set new_iterms {}
    set x 0
    set y 0
    foreach pair $pins {
        lassign $pair inst_name pin
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "no cell $inst_name" }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $net} { error "$inst_name/$pin is not on $name" }
        lappend new_iterms $iterm
        lassign [$iterm getAvgXY] - px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $new_iterms]}]
    set y [expr {$y / [llength $new_iterms]}]
    set segment [nearest_segment $net $x $y]
    set holder [odb::dbNet_create $block [format metal_hold_%02d $index]]
    dict set holders [$holder getName] $name
    hold_wiring $net $holder $segment
    foreach iterm [$net getITerms] {
        if {$iterm ni $new_iterms} {
            dict set pin_owner [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $name
            $iterm disconnect
        }
    }
    lassign $segment layer x1 y1 x2 y2
    dict set anchors $name [list $x1 $y1 $x2 $y2]
    set bterm [odb::dbBTerm_create $net [format metal_anchor_%02d $index]]
    $bterm setIoType INOUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    puts "Metal route: $name branches from its $layer segment ($x1 $y1) ($x2 $y2)"
    incr index
}

# Hold the wiring of every other net as special wiring of its own shapes
# The router moves the wires of regular nets near the ones it routes, whatever
# their type, so only special wiring stays where it is.
set held 0
set shapes 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $routed $name] || [dict exists $extended $name]} { continue }
    if {[$net getWire] eq "NULL"} { continue }
    incr shapes [hold_wiring $net $net]
    incr held
}
puts "Metal route: $held nets held as special wiring, $shapes shapes"

# Route on M2 to M4 alone
set metal_layers M2-M4
set_routing_layers -signal $metal_layers -clock $metal_layers
global_route -verbose
detailed_route -output_drc $reports/metal_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M4 -verbose 1

# Count the violations left
# A marker whose shapes all belong to one extended net, through its holder or
# the pins taken off it here, lies within one net of the spliced layout. A
# marker between old shapes alone, held wiring and the anchor segments cut out
# of it, marks a corner that the cut made and the splice closes again. The
# final stage checks the spliced layout around every changed net for both.
set dbu [$block getDbUnitsPerMicron]
proc on_anchor {name box} {
    global anchors
    if {![dict exists $anchors $name]} { return 0 }
    lassign [dict get $anchors $name] x1 y1 x2 y2
    lassign $box lx ly ux uy
    return [expr {$ux >= $x1 && $lx <= $x2 && $uy >= $y1 && $ly <= $y2}]
}
set violations 0
set same_net 0
set old_shapes 0
set pending ""
set channel [open $reports/metal_route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line - lx ly ux uy]} {
        set box {}
        foreach value [list $lx $ly $ux $uy] { lappend box [expr {round($value * $dbu)}] }
        if {$pending eq ""} { continue }
        lassign $pending owners through_holder names
        set old 1
        foreach name $names {
            if {[dict exists $routed $name] || ([dict exists $extended $name] && ![on_anchor $name $box])} { set old 0 }
        }
        if {$through_holder && [llength $owners] == 1} {
            incr same_net
        } elseif {$old} {
            incr old_shapes
        } else {
            incr violations
        }
        set pending ""
        continue
    }
    if {![regexp {^\s*srcs: (.*)$} $line - sources]} { continue }
    set owners {}
    set names {}
    set through_holder 0
    foreach item [regexp -all -inline {\S+} [string map {\\ ""} $sources]] {
        if {[regexp {^net:(.*)$} $item - name]} {
            if {[dict exists $holders $name]} {
                set name [dict get $holders $name]
                set through_holder 1
            } else {
                lappend names $name
            }
        } elseif {[regexp {^iterm:(.*)$} $item - pin] && [dict exists $pin_owner $pin]} {
            set name [dict get $pin_owner $pin]
            set through_holder 1
        } else {
            set name $item
        }
        if {$name ni $owners} { lappend owners $name }
    }
    set pending [list $owners $through_holder $names]
}
close $channel
puts "Metal route: $violations violations left between nets, $same_net within an extended net and $old_shapes between old shapes alone, listed in reports/metal_route_drc.rpt"
if {$violations > 0} { error "$violations routing violations left" }

write_def $out/9_2_route.def
puts "Metal route: wrote 9_2_route.def"
