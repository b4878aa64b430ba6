# Clock gate subtree delay

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set stage $::env(SUBTREE_STAGE)
set report_file $::env(SUBTREE_REPORT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
foreach lib [lrange $fast_libs 0 end-[llength $macro_libs]] { read_liberty $lib }
read_db $out/$stage.odb

# Time the functional mode at the slow corner on the built tree
set ::clock_tree_built 1
set timing_modes [list func $::env(SDC_FUNC)]
source [file join [file dirname [info script]] timing_setup.tcl]
set_mode func
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner func_$corner $out/$stage.spef
}

# Read the late arrival of the rising clock edge at one pin
proc late_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene func_slow -digits 3 $pin]
    if {![regexp {\((clk|cfg_clk) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
        error "no arrival of a rising clock edge at [get_full_name $pin]: $text"
    }
    return $late
}

# Follow a gated clock net through buffers and inverters to the register clock pins
proc register_clock_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    return $pins
}

# Measure each gate from its clock pin to the mean of its registers
set rows {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} { continue }
    set gate [$inst getName]
    set gclk [[$inst findITerm GCLK] getNet]
    set pins [register_clock_pins $gclk]
    if {![llength $pins]} { continue }
    set gate_arrival [late_arrival [get_pins $gate/CLK]]
    set delays {}
    foreach pin $pins {
        lappend delays [expr {[late_arrival [get_pins $pin]] - $gate_arrival}]
    }
    set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    lappend rows [list $gate [llength $pins] [tcl::mathfunc::min {*}$delays] $mean [tcl::mathfunc::max {*}$delays]]
}
if {![llength $rows]} {
    error "no clock gate with registers found in $stage"
}

# Write one line a gate, then the spread over the gates
set report [open $report_file w]
puts $report "Clock gate subtree delay, $stage at SS: late clock arrival at the registers less that at the gate's clock pin (ps)"
puts $report [format "%-60s %6s %7s %7s %7s" gate flops min mean max]
set means {}
foreach row [lsort -real -index 3 $rows] {
    lassign $row gate count minimum mean maximum
    lappend means $mean
    puts $report [format "%-60s %6d %7.1f %7.1f %7.1f" $gate $count $minimum $mean $maximum]
}
set count [llength $means]
set median [lindex $means [expr {$count / 2}]]
puts $report [format "Gates %d, mean delay from %.1f to %.1f ps, median %.1f ps" $count [lindex $means 0] [lindex $means end] $median]
close $report
puts "Subtree: $count gates, median [format %.1f $median] ps, report in $report_file"
