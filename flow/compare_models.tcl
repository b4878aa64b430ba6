# Port timing of a model or its block

source [file join [file dirname [info script]] settings.tcl]
set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set database $::env(COMPARE_FLOW)
set views $::env(COMPARE_VIEWS)
set sdc $::env(COMPARE_SDC)
set figures $::env(COMPARE_FIGURES)
set cell $::env(COMPARE_CELL)
# The model of the mode: functional (CELL_CORNER.lib) or scan shift (CELL_shift_CORNER.lib)
set mode $::env(COMPARE_MODE)
switch $mode {
    func { set library ${cell}_$corner }
    shift { set library ${cell}_shift_$corner }
    default { error "COMPARE_MODE is func or shift, not '$mode'" }
}

# Pick the files of the session
# The block session loads its corner's cell libraries alone, like the session that
# wrote the model, so that both sides see the same delays. The typical libraries
# are the slow ones with _SS_ changed to _TT_, the choice flow/7_views.tcl makes
# for the TT model; the register files keep their one typical view.
set cell_libs(ss) [lrange $slow_libs 0 end-[llength $macro_libs]]
set cell_libs(tt) [lmap lib $cell_libs(ss) { string map {_SS_ _TT_} $lib }]
set cell_libs(ff) [lrange $fast_libs 0 end-[llength $macro_libs]]
if {![info exists cell_libs($corner)]} { error "COMPARE_CORNER is ss, tt or ff, not '$corner'" }
switch $side {
    block {
        set inputs [concat $cell_libs($corner) $macro_libs [list $database/6_final.odb $views/${cell}_$corner.spef]]
    }
    model {
        set inputs [concat $cell_libs($corner) [list $views/$cell.lef $views/$library.lib $::env(COMPARE_TOP)]]
    }
    default { error "COMPARE_SIDE is block or model, not '$side'" }
}
foreach file [concat $inputs [list $sdc]] {
    if {![file exists $file]} { error "Models: no input $file" }
}

# Load the routed block with its parasitics
read_lef $tech_lef
if {$side eq "block"} {
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [concat $cell_libs($corner) $macro_libs] { read_liberty $lib }
    read_db $database/6_final.odb
    set ::clock_tree_built 1
    read_spef $views/${cell}_$corner.spef
    set source $database/6_final.odb
}

# Load the model under a top with the block's ports
# The top's wires have no parasitics, so a port and the model's pin see the same
# time. The cell libraries give the driving cell of the inputs.
if {$side eq "model"} {
    foreach lib $cell_libs($corner) { read_liberty $lib }
    read_lef $views/$cell.lef
    read_liberty $views/$library.lib
    read_verilog $::env(COMPARE_TOP)
    link_design nautical_cc_top
    set source $views/$library.lib
}

# Read the constraints of the mode, functional or scan shift
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "Models: %s %s, setup WNS %.1f ps, hold WNS %.1f ps" $side $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Give the figure of one path end, in ps, as {kind reference value}
# Every figure counts from the clock port's edge at 0, so no port delay, reference
# register or uncertainty enters it. The data delay counts from the input port.
# Setup is data delay + library setup - capture latency - pessimism credit, hold is
# capture latency + library hold + credit - data delay, and clock-to-output is the
# arrival at the output port. An end under set_max_delay -ignore_clock_latency has
# no capture latency, so its setup figure is data delay + library setup.
proc end_figure {end port direction kind} {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    set required [sta::time_sta_ui [$end data_required_time]]
    if {$direction eq "output"} {
        set launch [$end startpoint_clock]
        set reference [expr {$launch eq "NULL" || $launch eq "" ? "none" : [get_name $launch]}]
        return [list [expr {$kind eq "setup" ? "co_max" : "co_min"}] $reference $arrival]
    }
    set start [get_property [lindex [$end points] 0] arrival]
    set delay [expr {$arrival - $start}]
    if {[$end is_output_delay]} {
        return [list through [get_full_name [$end endpoint]] $delay]
    }
    if {[$end is_path_delay]} {
        set bound [sta::time_sta_ui [$end target_clk_time]]
        return [list $kind max_delay/[get_name [$end target_clk]] [expr {$kind eq "setup" ? $delay + $bound - $required : $required - $bound - $delay}]]
    }
    if {[$end is_check] || [$end is_gated_clock] || [$end is_latch_check]} {
        set latency [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]}]
        set margin [sta::time_sta_ui [$end margin]]
        set credit [sta::time_sta_ui [$end check_crpr]]
        set reference [get_name [$end target_clk]]
        if {$kind eq "setup"} {
            return [list setup $reference [expr {$delay + $margin - $latency - $credit}]]
        }
        return [list hold $reference [expr {$latency + $margin + $credit - $delay}]]
    }
    error "Models: $port has a path end of a kind this script does not read"
}

# Time every port but the clocks, worst figure of each kind, edge at the port and clock
# A model keeps one table for a rising and one for a falling edge at its pin, so
# each edge is timed alone, and an error in one table is not hidden by the other.
set handle [open $figures.part w]
puts $handle "session $side $corner $source"
puts $handle "constraints $sdc"
set count 0
foreach direction {input output} {
    if {$direction eq "input"} {
        set ports [all_inputs -no_clocks]
        set options {-group_path_count 4 -endpoint_path_count 4}
        set selection from
    } else {
        set ports [all_outputs]
        set options {-group_path_count 8 -endpoint_path_count 8 -unique_paths_to_endpoint}
        set selection to
    }
    foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
        puts $handle "port $port $direction"
        set worst {}
        foreach kind {setup hold} delays {max min} {
            foreach edge {rise fall} {
                foreach end [find_timing_paths -${edge}_$selection [get_ports $port] -path_delay $delays {*}$options] {
                    lassign [end_figure $end $port $direction $kind] figure reference value
                    set key "$figure $edge $reference"
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$direction eq "input"} {
                        set far [get_full_name [$end endpoint]]
                    } else {
                        set far [get_full_name [$end startpoint]]
                    }
                    set larger [expr {$figure ne "co_min"}]
                    if {![dict exists $worst $key]
                        || ($larger && $value > [lindex [dict get $worst $key] 0])
                        || (!$larger && $value < [lindex [dict get $worst $key] 0])} {
                        dict set worst $key [list $value $slack $far]
                    }
                }
            }
        }
        dict for {key found} $worst {
            lassign $found value slack far
            puts $handle [format "figure %s %s %s %s %.3f %.3f %s" $port {*}$key $value $slack $far]
            incr count
        }
    }
}
puts $handle "end $count"
close $handle
file rename -force $figures.part $figures
puts "Models: $side $corner, $count figures in $figures"
