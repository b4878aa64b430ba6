# Global route

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/4_cts.odb

set ::clock_tree_built 1
set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source [file join [file dirname [info script]] timing_setup.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
unset_dont_use $hold_cells

# Route on M2 to M7, clocks from M4
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose -congestion_report_file $out/reports/congestion.rpt
puts "Global route: routed"

# Time on the global routes, and repair what the wires changed
estimate_parasitics -global_routing
read_modes_again
report_scenes "Global route"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_scenes "Global route repaired"

write_db $out/5_1_grt.odb
