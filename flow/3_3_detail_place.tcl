# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/3_2_stitch.odb

set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] timing_setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer at every port that switches, so that no port meets logic directly
# (the first whole sign-off run found 50 ports without one)
buffer_ports -inputs -outputs
# The port buffering leaves out ports that a mode holds constant, which the scan
# outputs are in functional mode; they switch in shift, so each output whose
# driver is not yet a buffer gets one here.
set port_buffer BUFx4_ASAP7_75t_L
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "output port [$bterm getName] has no net" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq ""} { error "output port [$bterm getName] has no driver" }
    if {[string match BUF* [$driver getName]]} { continue }
    insert_buffer -net [get_nets -of_objects [get_ports [$bterm getName]]] -buffer_cell $port_buffer \
        -buffer_name port_out_buf -net_name port_out_net
    incr added
}
puts "Detailed placement: port buffers inserted, $added of them on outputs held constant in a mode"

# Place each inferred clock gate at the centroid of its registers
# Synthesis puts at most 32 registers behind an inferred gate, so a gate placed
# there drives its registers over a few microns. The RTL gates (u_cell of the
# wrapper) stay where placement put them.
set gate_fanout_limit 32
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_cell [$inst getName]]} { continue }
    set gated [$inst findITerm GCLK]
    set x 0
    set y 0
    set count 0
    foreach iterm [[$gated getNet] getITerms] {
        if {$iterm eq $gated} { continue }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} { error "inferred gate [$inst getName] drives a register file" }
        set box [$load getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
    }
    if {$count == 0 || $count > $gate_fanout_limit} {
        error "inferred gate [$inst getName] drives $count registers, outside 1 to $gate_fanout_limit"
    }
    set master [$inst getMaster]
    $inst setLocation [expr {$x / $count - [$master getWidth] / 2}] [expr {$y / $count - [$master getHeight] / 2}]
    incr moved
}
puts "Detailed placement: $moved inferred clock gates placed at the centroid of their registers"

# Repair slew, load and fanout, then the setup paths
# Placement alone left weak gates on wide enables (a NOR5 driving 256 bank bits, 313 ps).
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
puts "Detailed placement: repaired"
report_worst_slack -max

# Legalize, then improve wire length in place
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every supply pin is on its net
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        set want [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $loose]} { error "[llength $loose] supply pins off their net, first [lrange $loose 0 9]" }
puts "Detailed placement: every supply pin is on its net"

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog -remove_cells [list $tap_master] $out/3_place.v
