# Clock gate enable paths

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set stage $::env(ENABLE_STAGE)
set report_file $out/reports/enables_$stage.rpt
file mkdir $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/$stage.odb

# Time the functional mode, on the built tree once there is one
set ::clock_tree_built [expr {$stage ne "3_place"}]
set timing_modes [list func $::env(SDC_FUNC)]
source [file join [file dirname [info script]] timing_setup.tcl]
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "3_place" || $stage eq "4_cts"} {
    estimate_parasitics -placement
} elseif {$stage eq "6_final"} {
    foreach corner {slow fast} {
        read_spef -corner func_$corner $out/6_final.spef
    }
} else {
    estimate_parasitics -global_routing
}

# Collect the enable pins of the inferred gates and of the RTL gates
set inferred {}
set wrapped {}
foreach inst [get_cells *] {
    if {![string match ICG* [get_property $inst ref_name]]} { continue }
    if {[string match *u_cell [get_full_name $inst]]} {
        lappend wrapped [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
    } else {
        lappend inferred [get_pins -of_objects $inst -filter "lib_pin_name == ENA"]
    }
}
if {![llength $inferred]} { error "no inferred clock gate in $stage" }

# Rank the enables among every endpoint by setup slack at the slow corner
set report [open $report_file w]
proc say {line} {
    upvar report report
    puts $report $line
    puts "Enables: $line"
}
set worst_all [worst_slack -max -scene func_slow]
set enable_slacks {}
foreach pin $inferred {
    lappend enable_slacks [list [get_full_name $pin] [get_property $pin slack_max]]
}
set enable_slacks [lsort -real -index 1 $enable_slacks]
lassign [lindex $enable_slacks 0] worst_pin worst_enable
set below 0
foreach row $enable_slacks {
    if {[lindex $row 1] < 0} { incr below }
}
say "Clock gate enables in $stage at SS, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
say [format "Worst setup slack of the design %.1f ps, of an inferred gate's enable %.1f ps (%s)" \
    $worst_all $worst_enable $worst_pin]
say "[llength $inferred] inferred and [llength $wrapped] RTL gates, $below inferred enables with negative slack"

# Take the subtree estimate off each enable while the clocks are ideal
# An ideal clock reaches a gate with its registers, so the placed slack misses the
# tree behind the gate. The margin is the synthesis estimate for up to 35 registers.
set margin [expr {$::clock_tree_built ? 0.0 : $enable_subtree_estimate}]
if {!$::clock_tree_built} {
    set short 0
    foreach row $enable_slacks {
        if {[lindex $row 1] - $margin < $enable_slack_goal} { incr short }
    }
    say [format "Less the %.0f ps subtree estimate: worst inferred enable %.1f ps, %d below the %.0f ps goal" \
        $margin [expr {$worst_enable - $margin}] $short $enable_slack_goal]
}

# Count the registers behind a gate through the buffers of its subtree
proc gated_registers {gate} {
    set count 0
    set nets {}
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                incr count
            }
        }
    }
    return $count
}

# List every inferred gate with its registers, the first twenty on the console too
say ""
set heading [format "%-44s %9s %9s %9s" "inferred gate enable" "slack ps" "less est." registers]
puts $report $heading
puts "Enables: $heading"
set rank 0
foreach row $enable_slacks {
    lassign $row name slack
    set gate [get_cells -of_objects [get_pins $name]]
    set registers [gated_registers [[ord::get_db_block] findInst [get_full_name $gate]]]
    set line [format "%-44s %9.1f %9.1f %9d" $name $slack [expr {$slack - $margin}] $registers]
    puts $report $line
    if {[incr rank] <= 20} { puts "Enables: $line" }
}
close $report
report_checks -path_delay max -through [lindex $enable_slacks 0 0] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/reports/enables_${stage}_worst.rpt
