# Clock tree

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/3_place.odb
file mkdir $out/reports

set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
source [file join [file dirname [info script]] timing_setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# Find the clock gates of the register files
proc loads_of {net driver} {
    return [lsearch -all -inline -not -exact [$net getITerms] $driver]
}

set block [ord::get_db_block]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gated [$inst findITerm GCLK]
    set macro_loads 0
    set loads [loads_of [$gated getNet] $gated]
    foreach load $loads {
        if {[[[$load getInst] getMaster] isBlock]} { incr macro_loads }
    }
    if {$macro_loads > 0 && $macro_loads == [llength $loads]} {
        lappend macro_gates $inst
    }
}
puts "Clock tree: [llength $macro_gates] clock gates drive register file clock pins"

# Size up the register file gates
# A register file clock pin loads 25 fF, on which the smallest gate gave a 313 ps edge.
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach gate $macro_gates {
    $gate swapMaster $gate_master
}

# Build both trees in functional mode
# The register file gates stay on clk, so each register file pin is balanced as a
# gated branch of the register tree.
set_mode func
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
report_cts -out_file $out/reports/cts.rpt
puts "Clock tree: built"

# Legalize the tree cells
detailed_placement
check_placement

write_db $out/4_1_cts.odb
