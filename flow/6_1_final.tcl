# Fill and final database

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set reports $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/5_route.odb

# Fill every gap in the rows
filler_placement $fill_masters
global_connect
check_placement

# Write the database, DEF and netlist
# They are written before extraction, which would drop the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $out/6_final.v
puts "Final: wrote 6_final.odb, 6_final.def and 6_final.v"

# List the inputs of the GDS merge
set merge [open $out/6_gds_inputs.txt w]
puts $merge "def $out/6_final.def"
puts $merge "tech $layer_tech"
puts $merge "allow_empty $gds_allow_empty"
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $merge "lef $lef" }
foreach gds $cell_gds { puts $merge "gds $gds" }
close $merge

# Extract and time every mode at both corners
set ::clock_tree_built 1
set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source [file join [file dirname [info script]] timing_setup.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
# A route left with shorts still gets its timing, because the faults are counted
# by the router's own check.
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out/6_final.spef
read_spef $out/6_final.spef
read_modes_again
report_scenes "Final"

# Report timing, design rules and the cells by threshold flavor
set report [open $reports/final_timing.rpt w]
puts $report "Final timing, extracted parasitics"
puts $report ""
puts $report [format "%-12s %10s %12s %10s %12s" scene "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene [sta::scenes] {
    set figures {}
    foreach kind {max min} {
        lappend figures [expr {[sta::worst_slack_scene $scene $kind] * 1e12}] \
            [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]
    }
    puts $report [format "%-12s %10.1f %12.1f %10.1f %12.1f" [$scene name] {*}$figures]
}
set counts [dict create]
set total 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || $name eq $tap_master || $name in $fill_masters} { continue }
    incr total
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict incr counts [regsub {^.*_ASAP7_75t_} $name ""]
}
puts $report ""
puts $report [format "Cells without taps, fill and register files: %d, %.0f um2" $total $area]
puts [format "Final: %d cells, %.0f um2 without taps, fill and register files" $total $area]
dict for {flavor count} $counts {
    puts $report [format "  %-4s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -fields {slew capacitance} -digits 1 \
        > $reports/final_${scene}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
puts "Final: $reports/final_timing.rpt"
