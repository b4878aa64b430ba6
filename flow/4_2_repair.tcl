# Repair after the clock tree

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/4_1_cts.odb

# Read the constraints again with the tree built
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source [file join [file dirname [info script]] timing_setup.tcl]
foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_modes_again
report_scenes "Repair before"

# Repair slew, load and setup
repair_design
repair_timing -setup -setup_margin $setup_margin
report_scenes "Repair setup"

# Repair hold in both modes at both corners
# The hold buffers are barred with the other small cells in the timing setup, and
# are freed here alone.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
report_scenes "Repair hold"

detailed_placement
check_placement
estimate_parasitics -placement
report_scenes "Repair after"

write_db $out/4_cts.odb
