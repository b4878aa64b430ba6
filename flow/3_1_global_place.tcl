# Global placement

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/2_pdn.odb

set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] timing_setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place for timing, and fall back to wire length where that does not converge
if {[catch {global_placement -timing_driven -density $place_density} message]} {
    puts "Global placement: timing-driven placement stopped ($message), placing for wire length"
    global_placement -density $place_density
} else {
    puts "Global placement: timing-driven"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $out/3_1_global.odb
