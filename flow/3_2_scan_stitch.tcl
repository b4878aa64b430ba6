# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/3_1_global.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Port that a clock net comes from, through clock gates, buffers and inverters
proc clock_source {net} {
    global clock_of_net
    if {[info exists clock_of_net($net)]} { return $clock_of_net($net) }
    set source ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match ICG* $master_name]} {
                set source [clock_source [[$inst findITerm CLK] getNet]]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
                set source [clock_source [[$inst findITerm A] getNet]]
            } else {
                error "clock net [$net getName] is driven by $master_name"
            }
        }
    }
    set clock_of_net($net) $source
    return $source
}

# Sort flops into a serpentine of horizontal bands
proc serpentine {flops bands} {
    global block
    set core [$block getCoreArea]
    set band_height [expr {[$core dy] / double($bands)}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Split the scan flops by clock
set by_clock [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} { continue }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {![dict exists $by_clock $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    dict lappend by_clock $clock $inst
}
set clk_flops [serpentine [dict get $by_clock clk] [expr {2 * $scan_clk_chains}]]
set cfg_flops [serpentine [dict get $by_clock cfg_clk] 4]
puts "Scan stitch: [llength $clk_flops] flops on clk, [llength $cfg_flops] on cfg_clk"

# Cut the clk flops into balanced chains
set chains {}
set count [llength $clk_flops]
set start 0
for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    set length [expr {$count / $scan_clk_chains + ($chain < $count % $scan_clk_chains ? 1 : 0)}]
    lappend chains [lrange $clk_flops $start [expr {$start + $length - 1}]]
    incr start $length
}
lappend chains $cfg_flops

# Net of a port, created where the netlist left none
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Output net of a flop, created where the flop drives nothing
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# Remove a net that nothing reads, and the ties and buffers that drive only it
proc sweep {net} {
    if {[llength [$net getBTerms]]} { return }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        if {![regexp {^(TIE|HB|BUF|INV)} [[$inst getMaster] getName]]} { return }
    }
    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { sweep $input }
}

# Free a scan output from the constant that the RTL drives it with
proc free_output {name} {
    global block
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old eq "NULL"} { return }
    $bterm disconnect
    sweep $old
}

# Stitch each chain from scan_in to scan_out
# The output is gated by scan_en, so it stays constant in functional mode.
set enable_net [port_net $scan_enable]
set and_master [$db findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {![llength $flops]} { error "chain $chain is empty" }
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set last [string map {\\ ""} [[lindex $flops end] getName]]
    if {[regexp $scan_sync_pattern $last]} { error "chain $chain ends on synchronizer $last" }

    set out_name "scan_out\[$chain\]"
    free_output $out_name
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $enable_net
    set out_net [$block findNet $out_name]
    if {$out_net eq "NULL"} { set out_net [odb::dbNet_create $block $out_name] }
    [$gate findITerm Y] connect $out_net
    [$block findBTerm $out_name] connect $out_net

    set pin_box [[lindex [[$block findBTerm $out_name] getBPins] 0] getBBox]
    $gate setLocation [expr {[$pin_box xMin]}] [expr {[$pin_box yMax] + round(2 * $dbu)}]
    $gate setPlacementStatus PLACED
    set clock [expr {$chain < $scan_clk_chains ? "clk" : "cfg_clk"}]
    puts [format "Scan stitch: chain %d on %-7s %5d flops, first %s, last %s" $chain $clock [llength $flops] \
        [string map {\\ ""} [[lindex $flops 0] getName]] $last]
}

global_connect
write_db $out/3_2_stitch.odb
