# Metal-only ECO: final database

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set reports $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_def $out/9_3_splice.def

set block [ord::get_db_block]

# Check the design rules around every changed net
set changed {}
set channel [open $reports/metal_nets.txt]
while {[gets $channel line] >= 0} {
    lassign $line kind name
    if {$kind in {route extend cut} && $name ni $changed} { lappend changed $name }
}
close $channel
set margin [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set xs {}
set ys {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lappend xs [$pin xMin] [$pin xMax]
        lappend ys [$pin yMin] [$pin yMax]
    }
    if {[$net getWire] ne "NULL"} {
        set wire_box [[$net getWire] getBBox]
        lappend xs [$wire_box xMin] [$wire_box xMax]
        lappend ys [$wire_box yMin] [$wire_box yMax]
    }
}
set box [list [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
drt::check_drc -box $box -output_file $reports/metal_drc.rpt
set violations 0
set channel [open $reports/metal_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $channel
puts "Metal final: $violations router design rule violations in ([lmap value $box {expr {$value / 1000.0}}]) um around [llength $changed] changed nets"
if {$violations > 0} { error "$violations design rule violations around the changed nets" }

# Write the database, DEF and netlist
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_masters] $out/6_final.v
puts "Metal final: wrote 6_final.odb, 6_final.def and 6_final.v"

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
extract_parasitics -ext_model_file $extraction_rules -allow_connection_faults
write_spef $out/6_final.spef
read_spef $out/6_final.spef
read_modes_again
report_scenes "Metal final"
foreach scene {func_slow func_fast shift_slow shift_fast} {
    report_checks -path_delay min_max -scenes $scene -group_path_count 5 -fields {slew capacitance} -digits 1 \
        > $reports/final_${scene}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Report the paths through the connected spares
foreach scene {func_slow func_fast} {
    report_checks -path_delay min_max -scenes $scene -through [get_pins spare_g*/*] -group_path_count 10 \
        -fields {slew capacitance} -digits 1 > $reports/metal_${scene}_spare_paths.rpt
}
puts "Metal final: timing in reports/final_*_paths.rpt and reports/metal_*_spare_paths.rpt"
