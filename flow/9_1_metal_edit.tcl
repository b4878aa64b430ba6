# Metal-only ECO: spare gate connections

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set reports $out/reports
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
read_db $::env(START_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
puts "Metal: start database $::env(START_DB), $start_cells cells"

# Index the cells by their plain names
proc clean_name {name} {
    return [string map {\\ ""} $name]
}
set insts [dict create]
foreach inst [$block getInsts] {
    dict set insts [clean_name [$inst getName]] $inst
}

# Pin of a named cell, checked against the master the edit expects
proc pin_of {name master pin} {
    global insts
    if {![dict exists $insts $name]} { error "no cell $name" }
    set inst [dict get $insts $name]
    if {![string match $master [[$inst getMaster] getName]]} {
        error "$name is [[$inst getMaster] getName], not $master"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    return $iterm
}
proc net_at {name master pin} {
    set net [[pin_of $name $master $pin] getNet]
    if {$net eq "NULL"} { error "$name/$pin has no net" }
    return $net
}

# Put dont_touch back on every spare gate and tie cell
# The weights ECO's setup repair clears it on every cell.
set spares {}
set spare_flops 0
set held_before 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    lappend spares $inst
    if {[$inst isDoNotTouch]} { incr held_before }
    if {[string match DFF* [[$inst getMaster] getName]]} { incr spare_flops; continue }
    $inst setDoNotTouch 1
}
set held_after 0
foreach inst $spares { if {[$inst isDoNotTouch]} { incr held_after } }
puts "Metal: [llength $spares] spare cells, $spare_flops of them flops; dont_touch on $held_before before and $held_after after"

# Group of each spare cell, with its place and tie net
set groups [dict create]
foreach inst $spares {
    if {![regexp {^spare_g(\d+)_(\w+)$} [$inst getName] - index role]} { error "spare [$inst getName] has no group" }
    dict set groups $index $role $inst
}
proc group_center {index} {
    global groups
    set box [[dict get $groups $index tie] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tie_net {index} {
    global groups
    return [[[dict get $groups $index tie] findITerm L] getNet]
}

# A spare is free while every input is still on its group's tie
proc spare_free {index role} {
    global groups
    if {![dict exists $groups $index $role]} { return 0 }
    set tie [tie_net $index]
    foreach iterm [[dict get $groups $index $role] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

# Nearest group to a point that has every role of a list free
proc nearest_group {x y roles {skip {}}} {
    global groups
    set best ""
    dict for {index cells} $groups {
        if {$index in $skip} { continue }
        set free 1
        foreach role $roles { if {![spare_free $index $role]} { set free 0 } }
        if {!$free} { continue }
        lassign [group_center $index] gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $index $distance] }
    }
    if {$best eq ""} { error "no group with $roles free" }
    return [lindex $best 0]
}

# Center of a list of cells
proc center_of {names} {
    global insts
    set x 0
    set y 0
    foreach name $names {
        set box [[dict get $insts $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
}

# Nets made here, pins that join nets already wired, and pins that leave them
set created [dict create]
set extended [dict create]
set trimmed [dict create]
set used {}
set changes {}

proc pin_box {iterm} {
    set box [$iterm getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Take a spare: its inputs leave the tie and its output gets a new net. The
# spare is let go of dont_touch while its pins are connected.
proc take {index role inputs output_name} {
    global groups created used block changes
    set inst [dict get $groups $index $role]
    set tie [tie_net $index]
    $tie setDoNotTouch 0
    $inst setDoNotTouch 0
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [[$iterm getMTerm] getName]
            if {![dict exists $inputs $pin]} { error "no net for [$inst getName]/$pin" }
            leave_net $iterm
            join_pin $iterm [dict get $inputs $pin]
        } elseif {[$iterm isOutputSignal]} {
            set output [odb::dbNet_create $block $output_name]
            $iterm connect $output
            dict set created $output_name $output
        }
    }
    $inst setDoNotTouch 1
    lappend used [$inst getName]
    lappend changes "[$inst getName] ([[$inst getMaster] getName]) drives $output_name"
    return $output
}

# Take a pin off its net, and note where its wiring must be cut back
proc leave_net {iterm} {
    global trimmed
    set net [$iterm getNet]
    $net setDoNotTouch 0
    dict lappend trimmed [$net getName] [pin_box $iterm]
    $iterm disconnect
}

# Join a pin to a net; a net already wired is extended to the pin
proc join_pin {iterm net} {
    global created extended
    $net setDoNotTouch 0
    $iterm connect $net
    if {![dict exists $created [$net getName]]} {
        dict lappend extended [$net getName] "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
}

# Move a pin from its net to another
proc move_pin {iterm net} {
    global changes
    set old [$iterm getNet]
    leave_net $iterm
    join_pin $iterm $net
    lappend changes "[clean_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] moves from [$old getName] to [$net getName]"
}

# Cell that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [clean_name [[$iterm getInst] getName]] }
    }
    error "[$net getName] has no driving cell"
}

# A net, or the net behind one buffer that repair put on it
proc same_signal {net source} {
    if {$net eq $source} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
        return [expr {[[$inst findITerm A] getNet] eq $source}]
    }
    return 0
}

# Count registers and their increment
# The gates are found from the flops back, since their names change with
# every synthesis, and checked against the function that the edit needs.
set count_flops {}
set count_bits {}
for {set bit 0} {$bit < 8} {incr bit} {
    set name "u_regs.dropped_count\[$bit\]\$_DFF_P_"
    lappend count_flops $name
    lappend count_bits [net_at $name SDFH* QN]
}
set pulse_n [net_at "u_regs.dropped_pulse\$_SDFF_PP0_" SDFH* QN]
set bit0_next [[pin_of [lindex $count_flops 0] SDFH* D] getNet]
set bit0_gate [driver_of $bit0_next]
set carry0 [net_at $bit0_gate AOI211* B]
set carry0_gate [driver_of $carry0]
if {[net_at $carry0_gate NOR2* A] ne [lindex $count_bits 0] || ![same_signal [net_at $carry0_gate NOR2* B] $pulse_n]} {
    error "$carry0_gate is not the NOR of count bit 0 and the pulse"
}
if {[net_at $bit0_gate AOI211* A1] ne [lindex $count_bits 0] || ![same_signal [net_at $bit0_gate AOI211* A2] $pulse_n]} {
    error "$bit0_gate does not add the pulse to count bit 0"
}
set reset [net_at $bit0_gate AOI211* C]
puts "Metal: count bit 0 loaded by $bit0_gate with the carry of $carry0_gate"
set carry0_loads {}
foreach iterm [$carry0 getITerms] {
    if {[$iterm isInputSignal]} { lappend carry0_loads $iterm }
}

# Saturate the dropped-tile count
# At 255 the carry out of bit 0 is held low, so bits 1 to 7 keep their ones,
# and bit 0 is held high unless the reset clears it.
lassign [center_of $count_flops] x y
set main [nearest_group $x $y {nor3 nor2_0 nand3 nand2_0 inv_0 inv_1 oai22}]
lassign [group_center $main] main_x main_y
set second [nearest_group $main_x $main_y {nor3} [list $main]]
lassign $count_bits q0 q1 q2 q3 q4 q5 q6 q7
set low3 [take $main nor3 [dict create A $q0 B $q1 C $q2] metal_count_ones_2_0]
set mid3 [take $second nor3 [dict create A $q3 B $q4 C $q5] metal_count_ones_5_3]
set top2 [take $main nor2_0 [dict create A $q6 B $q7] metal_count_ones_7_6]
set not_full [take $main nand3 [dict create A $low3 B $mid3 C $top2] metal_count_not_full]
set carry0_n [take $main nand2_0 [dict create A $carry0 B $not_full] metal_carry0_n]
set carry0_held [take $main inv_0 [dict create A $carry0_n] metal_carry0_held]
foreach iterm $carry0_loads { move_pin $iterm $carry0_held }
set bit0_n [take $main inv_1 [dict create A $bit0_next] metal_count0_next_n]
set bit0_held [take $main oai22 [dict create A1 $not_full A2 $reset B1 $bit0_n B2 $bit0_n] metal_count0_next]
move_pin [pin_of [lindex $count_flops 0] SDFH* D] $bit0_held
puts "Metal: saturation from groups $main and $second"

# Read revision 0x02
# Bit 8 loses the ID select from its read term, which then reads the tie's 0,
# and bit 9 is forced high when ID is read.
set bit8_next [driver_of [[pin_of "u_regs.rdata_hold\[8\]\$_DFFE_PP_" SDFH* D] getNet]]
set bit9_next [driver_of [[pin_of "u_regs.rdata_hold\[9\]\$_DFFE_PP_" SDFH* D] getNet]]
set bit8_term [driver_of [net_at $bit8_next OAI22* B1]]
set id_select [net_at $bit8_term NOR3* A]
set not_read [net_at $bit8_next OAI22* B2]
set write_n [net_at "u_cfg_port.req_write\$_DFFE_PP_" SDFH* QN]
set not_read_gate [driver_of $not_read]
if {![same_signal [net_at $not_read_gate NAND2* B] $write_n]} {
    error "$not_read_gate is not the NAND of the access and a read"
}
set id_gate [driver_of $id_select]
foreach {pin bit} {A 0 C 1} {
    if {[net_at $id_gate AND3* $pin] ne [net_at "u_cfg_port.req_addr\[$bit\]\$_DFFE_PP_" SDFH* QN]} {
        error "$id_gate does not decode address bit $bit for ID"
    }
}
puts "Metal: rdata_hold bit 8 from $bit8_next and $bit8_term, ID select from $id_gate, bit 9 from $bit9_next"
set bit9_term [net_at $bit9_next OAI221* C]
lassign [center_of [list $bit8_term $bit8_next $bit9_next]] x y
set revision [nearest_group $x $y {inv_0 nor2_0 inv_1 nor2_1} [list $main]]
set tie_group [nearest_group $x $y {}]
move_pin [pin_of $bit8_term NOR3* A] [tie_net $tie_group]
set id_select_n [take $revision inv_0 [dict create A $id_select] metal_id_select_n]
set id_read [take $revision nor2_0 [dict create A $id_select_n B $not_read] metal_id_read]
set bit9_term_n [take $revision inv_1 [dict create A $bit9_term] metal_rdata9_term_n]
set bit9_held [take $revision nor2_1 [dict create A $bit9_term_n B $id_read] metal_rdata9_term]
move_pin [pin_of $bit9_next OAI221* C] $bit9_held
puts "Metal: revision from group $revision, bit 8 tied low by group $tie_group"

# Route again, whole, the nets around the two read gates that stay below V4
# The moved pins of these dense gates can be shut in by the fixed wires of
# their neighbours, so each net of a cell within reach that has no shape from
# V4 up loses its wiring and is routed like a new net.
proc below_v4 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 1 }
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    set shape [odb::dbShape]
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] >= 5} { return 0 }
    }
    return 1
}
set reach [expr {round(1.5 * $dbu)}]
set windows {}
foreach name [list $bit8_term $bit9_next] {
    set box [[dict get $insts $name] getBBox]
    lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set rerouted [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach window $windows {
        lassign $window lx ly ux uy
        if {[$box xMax] >= $lx && [$box xMin] <= $ux && [$box yMax] >= $ly && [$box yMin] <= $uy} { set near 1 }
    }
    if {!$near} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { continue }
        set name [$net getName]
        if {[dict exists $created $name] || [dict exists $rerouted $name] || ![below_v4 $net]} { continue }
        dict set rerouted $name $net
    }
}
dict for {name net} $rerouted {
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict unset extended $name
    dict unset trimmed $name
    lappend changes "$name is routed again whole"
}
puts "Metal: [dict size $rerouted] nets around the read gates routed again whole"

set end_cells [llength [$block getInsts]]
if {$end_cells != $start_cells} { error "the cell count changed from $start_cells to $end_cells" }
puts "Metal: [llength $used] spare gates used, [dict size $created] new nets, [dict size $extended] nets extended to new pins, [dict size $trimmed] nets cut back from pins they lost"

# Write the edit and the lists the route stage reads
set channel [open $reports/metal_nets.txt w]
dict for {name net} $created { puts $channel "route $name" }
dict for {name net} $rerouted { puts $channel "route $name" }
dict for {name pins} $extended {
    foreach pin $pins { puts $channel "extend $name $pin" }
}
dict for {name boxes} $trimmed {
    foreach box $boxes { puts $channel "cut $name $box" }
    foreach iterm [[$block findNet $name] getITerms] { puts $channel "keep $name [pin_box $iterm]" }
}
close $channel
# Keep the start's order of the ports, which the abstract follows
set channel [open $reports/metal_pin_order.txt w]
foreach bterm [$block getBTerms] { puts $channel [$bterm getName] }
close $channel
set channel [open $reports/metal_changes.txt w]
foreach line $changes { puts $channel $line }
close $channel
write_db $out/9_1_edit.odb
write_def $out/9_1_edit.def
puts "Metal: wrote 9_1_edit.odb, 9_1_edit.def and reports/metal_nets.txt"
