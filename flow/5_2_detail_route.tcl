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

# Route on the guides, M2 to M7
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -spread_off_track -verbose 1
report_wire_length -summary

# Count what the router left
set violations 0
set channel [open $out/reports/route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
puts "Detailed route: $violations violations left, listed in reports/route_drc.rpt"

# Check antennas
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
puts "Detailed route: $antennas antenna violations"

write_db $out/5_route.odb
