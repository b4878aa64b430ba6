# Where placement put each unit's registers, and their worst setup slack

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set stage $::env(UNITS_STAGE)
set report_file $out/reports/units_$stage.rpt
file mkdir $out/reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/$stage.odb

# Time the functional mode at the slow corner, with ideal clocks and placement
# wires at placement, as the placed timing report does
if {$stage ne "3_place"} { error "UNITS_STAGE is 3_place, not '$stage'" }
set ::clock_tree_built 0
set timing_modes [list func $::env(SDC_FUNC)]
source [file join [file dirname [info script]] timing_setup.tcl]
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The units, by the first level of the instance name, or two for a lane
set units {
    u_cluster clustering u_seed seeding u_refine1 {refinement pass 1} u_refine2 {refinement pass 2}
    u_ingest ingest g_lane[0] {lane 0} g_lane[1] {lane 1} g_lane[2] {lane 2} g_lane[3] {lane 3}
    u_packer packer u_outq {output queue} u_regs registers
}
set block [ord::get_db_block]
set units_per_um [$block getDefUnits]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / double($units_per_um)}]
set die_y [expr {[$die yMax] / double($units_per_um)}]

# Collect each unit's registers: the position of each flop's origin
set registers [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} { continue }
    set name [$inst getName]
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_lane\[\d+\])\.} $name -> unit] || [regexp {^([^./]+)[./]} $name -> unit]} {
        lassign [$inst getLocation] x y
        dict lappend registers $unit [list [expr {$x / double($units_per_um)}] [expr {$y / double($units_per_um)}] $inst]
    }
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set handle [open $report_file w]
puts $handle "Unit registers at $stage: centroid, middle 80% of x and y, and worst setup slack at their data pins"
puts $handle "(functional mode, slow corner, ideal clocks, placement parasitics). Die [format %.3f $die_x] x [format %.3f $die_y] um."
puts $handle ""
puts $handle [format "%-20s %-11s %7s %18s %18s %18s %10s" unit name flops "centroid (um)" "x 10-90% (um)" "y 10-90% (um)" "WNS (ps)"]
set found 0
foreach {unit label} $units {
    if {![dict exists $registers $unit]} { continue }
    incr found
    set list [dict get $registers $unit]
    set xs [lmap item $list { lindex $item 0 }]
    set ys [lmap item $list { lindex $item 1 }]
    set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    # Worst setup slack over the unit's register data pins
    set pins {}
    foreach item $list {
        set inst [lindex $item 2]
        foreach pin {D} {
            set found_pin [get_pins -quiet "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
            if {[llength $found_pin]} { lappend pins $found_pin }
        }
    }
    if {![llength $pins]} { error "no data pins found for unit $unit" }
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    if {$path eq ""} { error "no setup path to unit $unit" }
    set slack [expr {[sta::time_sta_ui [$path slack]]}]
    puts $handle [format "%-20s %-11s %7d %18s %18s %18s %10.1f" $label $unit [llength $list] \
        [format "(%.1f, %.1f)" $cx $cy] [format "%.1f to %.1f" [percentile $xs 0.1] [percentile $xs 0.9]] \
        [format "%.1f to %.1f" [percentile $ys 0.1] [percentile $ys 0.9]] $slack]
}
close $handle
if {!$found} { error "no unit registers found" }
puts "Units: $found units in $report_file"
