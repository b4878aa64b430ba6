# Setup slack of the layout risks

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set stage $::env(RISK_STAGE)
set report_file $out/reports/risks_$stage.rpt
file mkdir $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/$stage.odb

# Time the functional mode, ideal at placement and propagated once the tree is built
set ::clock_tree_built [expr {$stage ne "3_place"}]
set timing_modes [list func $::env(SDC_FUNC)]
source [file join [file dirname [info script]] timing_setup.tcl]
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
switch $stage {
    3_place - 4_cts { estimate_parasitics -placement }
    5_1_grt { estimate_parasitics -global_routing }
    6_final {
        foreach corner {slow fast} {
            read_spef -corner func_$corner $out/6_final.spef
        }
    }
    default { error "RISK_STAGE is 3_place, 4_cts, 5_1_grt or 6_final, not '$stage'" }
}

# Find the register files and registers of each risk by name
proc macros_named {pattern} {
    set found [get_cells -quiet -filter "ref_name =~ fakeregfile*" $pattern]
    if {![llength $found]} { error "no register file matches $pattern" }
    return $found
}
proc registers_named {pattern} {
    set found [get_cells -quiet -filter "is_sequential == 1" $pattern]
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}
set trial_macros [macros_named {g_trial[*].u_trial.g_macro.u_macro}]
set l0_macro [macros_named {g_lmem[0].u_lmem.g_macro.u_macro}]
set l0_lanes [concat [registers_named {g_lane[0].*}] [registers_named {g_lane[1].*}]]
set l1_macro [macros_named {g_lmem[1].u_lmem.g_macro.u_macro}]
set l1_lanes [registers_named {g_lane[2].*}]
set l1_name "L1 read to lane 2"
if {[llength [get_cells -quiet {g_lane[3].*}]]} {
    lappend l1_lanes {*}[registers_named {g_lane[3].*}]
    set l1_name "L1 read to lanes 2 and 3"
}
set line_registers {}
foreach inst [get_fanin -to [get_ports {line_valid line_last line_data[*] line_addr[*]}] -startpoints_only -only_cells] {
    if {[get_full_name $inst] ne "" && [get_property $inst is_sequential]} { lappend line_registers $inst }
}
if {![llength $line_registers]} { error "no register drives the line outputs" }
set risks [list \
    "trial read to the packer" [list -from $trial_macros -to [registers_named u_packer.*]] \
    "L0 read to lanes 0 and 1" [list -from $l0_macro -to $l0_lanes] \
    $l1_name [list -from $l1_macro -to $l1_lanes] \
    "lane totals into mode select" [list -to [registers_named u_select.*]] \
    "lane counter into the sums" [list -from [registers_named {g_lane[*].u_lane.count*}]] \
    "refine squares" [list -to [registers_named {u_refine*.square_q*}]] \
    "refit products" [list -to [registers_named {u_refine*.u_solver.product_*}]] \
    "line_ready to its registers" [list -from [get_ports line_ready]] \
    "line_ready to the line outputs" [list -from [get_ports line_ready] -to $line_registers] \
    "register port inputs" [list -from [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]] \
    "register port outputs" [list -to [get_ports {cfg_ack cfg_rdata[*]}]] \
    "design" {}]

# Report the worst path of each risk at the slow corner
set report [open $report_file w]
proc say {line} {
    upvar report report
    puts $report $line
    puts "Risks: $line"
}
say "Layout risks in $stage at SS, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}], func mode"
say [format "%-32s %9s  %s" "risk" "slack ps" "worst path"]
foreach {name options} $risks {
    set ends [find_timing_paths {*}$options -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { error "no path for the risk '$name'" }
    set end [lindex $ends 0]
    say [format "%-32s %9.1f  %s -> %s" $name [get_property $end slack] \
        [get_property [get_property $end startpoint] full_name] [get_property [get_property $end endpoint] full_name]]
}

# Split the line_ready path to the line output registers into the port budget
# and the time inside
set ready [lindex [find_timing_paths -from [get_ports line_ready] -to $line_registers -path_delay max -group_path_count 1] 0]
set ready_end [get_property $ready endpoint]
set ready_register [get_cells -of_objects $ready_end]
set ready_clock [get_pins -of_objects $ready_register -filter "is_clock == 1"]
set ready_arrival [get_property $ready arrival]
set ready_required [get_property $ready required]
set ready_clock_arrival [get_property $ready_clock arrival_max_rise]
# Name the cell that drives the register's clock, or the clock port before the tree
set ready_driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $ready_clock] -filter "direction == output"]]
if {[llength $ready_driver]} {
    set driver_name "[get_full_name $ready_driver] ([get_property $ready_driver ref_name])"
} else {
    set driver_name "the port [get_full_name [get_ports -of_objects [get_nets -of_objects $ready_clock]]]"
}
say [format "line_ready: data arrives at %.1f ps, required %.1f ps, capture clock at %.1f ps, at %s behind %s" \
    $ready_arrival $ready_required $ready_clock_arrival [get_full_name $ready_end] $driver_name]
close $report
