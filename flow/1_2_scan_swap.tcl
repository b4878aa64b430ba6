# Scan flop swap

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/1_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set enable_term [$block findBTerm $scan_enable]
if {$enable_term eq "NULL"} { error "no port $scan_enable" }
set enable_net [$enable_term getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_term connect $enable_net
}

# Collect the plain flops
# DFFHQx4 has Q, not QN, so it has no scan twin of the same polarity and must not reach layout.
set swaps {}
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match DFFHQx* $master_name] || [string match DFFLQx* $master_name]} {
        error "[$inst getName] is a $master_name, which has no scan twin; keep it out of synthesis"
    }
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name -> edge rest]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $scan_sync_pattern $name]} {
        lappend kept $name
        continue
    }
    lappend swaps [list $inst SDF${edge}${rest}]
}

# Swap each flop for its scan twin, keeping its name and nets
foreach swap $swaps {
    lassign $swap inst twin
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "no master $twin" }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
}

puts "Scan swap: [llength $swaps] flops swapped, [llength $kept] synchronizer flops left off the chains"

# Tie every clock gate's test pin to the scan enable
# Synthesis ties the test pins of the gates that it infers low, and a held
# reset opens many of those gates whatever the pin does, so a shift with the
# resets released would stop behind them. A tie cell left without loads goes.
set moved 0
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    incr gates
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net eq $enable_net} { continue }
    if {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            error "test pin of [$inst getName] is on [$net getName], neither $scan_enable nor a low tie"
        }
        $test_pin disconnect
        lappend tie_nets $net
    }
    $test_pin connect $enable_net
    incr moved
}
set removed 0
foreach net [lsort -unique $tie_nets] {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "Scan swap: $moved of $gates clock gate test pins moved to $scan_enable, $removed tie cells removed"
foreach name [lsort $kept] {
    puts "Scan swap:   kept $name"
}

write_db $out/1_2_scan.odb
