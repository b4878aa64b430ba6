# Detailed route

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/5_1_grt.odb

set ::clock_tree_built 1
set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source [file join [file dirname [info script]] timing_setup.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# Count the violations that a route left
proc violations {file} {
    set count 0
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
    return $count
}

# Route on the guides, then again from what is left while that gains
# The router stops once its count no longer falls, and a new start from the routed
# wires has cleared the last few markers at register file pins.
proc route {label} {
    global out signal_layers route_passes
    lassign [split $signal_layers -] bottom_layer top_layer
    set drc_report $out/reports/route_drc.rpt
    set left -1
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set before $left
        set left [violations $drc_report]
        puts "Detailed route: $left violations left after $label pass $pass"
        if {$left == 0 || ($before >= 0 && $left >= $before)} { break }
    }
    # Reroute the nets at the markers that are left, from their guides
    # After a change of netlist, three markers stayed at one M4 pin of u_raw1
    # through every pass: only the net's own wires, taken up, let it land anew.
    for {set round 1} {$left > 0 && $round <= $route_passes} {incr round} {
        set nets [violation_nets $drc_report]
        if {![llength $nets]} { break }
        foreach net $nets { odb::dbWire_destroy [$net getWire] }
        puts "Detailed route: took up the wires of [llength $nets] nets at the markers: [lmap net $nets {$net getName}]"
        detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
        set left [violations $drc_report]
        puts "Detailed route: $left violations left after $label reroute $round"
    }
    return $left
}

# Signal nets named at the markers of a report
proc violation_nets {file} {
    set block [ord::get_db_block]
    set nets {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {![string match "*srcs:*" $line]} { continue }
        foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            if {[$net getWire] eq "NULL" || $net in $nets} { continue }
            lappend nets $net
        }
    }
    close $channel
    return $nets
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set left [route route]
write_db $out/5_route.odb
# Time the extracted route in every scene
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out/5_route.spef
read_spef $out/5_route.spef
read_modes_again
report_scenes "Detailed route"

# Mend hold on the extracted wires, then route the new buffers
# The global routes' estimate read a long scan input wire 13 ps slower than
# extraction, which left that input short of hold.
set worst_hold 1.0
foreach scene [sta::scenes] {
    set worst_hold [expr {min($worst_hold, [sta::worst_slack_scene $scene min])}]
}
if {$worst_hold < $route_hold_floor * 1e-12} {
    unset_dont_use $hold_cells
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    global_route -end_incremental
    set left [route "hold repair"]
    extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
    write_spef $out/5_route.spef
    read_spef $out/5_route.spef
    read_modes_again
    report_scenes "Detailed route after hold repair"
    write_db $out/5_route.odb
}
report_wire_length -summary
puts "Detailed route: $left violations left, listed in reports/route_drc.rpt"

# Check antennas
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
puts "Detailed route: $antennas antenna violations"
