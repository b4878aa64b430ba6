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
foreach name [lsort $kept] {
    puts "Scan swap:   kept $name"
}

write_db $out/1_2_scan.odb
