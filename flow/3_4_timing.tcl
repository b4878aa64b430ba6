# Placed timing report

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set mode $::env(MODE)
set reports $out/reports
file mkdir $reports

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/3_place.odb

# Time with ideal clocks and placement wires
set sdc_file $::env(SDC_FILE)
source [file join [file dirname [info script]] timing_setup.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Read the worst paths from the machine-readable report
# Each path becomes a dict of its end points, slack and its list of points (pin, instance, cell, arrival, x, y).
proc read_paths {file} {
    set paths {}
    set channel [open $file]
    set section ""
    set point {}
    set path {}
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^"(startpoint|endpoint|path_group|type)": "(.*)",?$} $line -> key value]} {
            dict set path $key $value
        } elseif {[regexp {^"(source_clock_path|source_path|target_clock_path)": \[$} $line -> key]} {
            set section $key
            dict set path $key {}
        } elseif {$line eq "\{"} {
            set point {}
        } elseif {[regexp {^"(instance|cell|pin|net)": "(.*)",?$} $line -> key value]} {
            dict set point $key $value
        } elseif {[regexp {^"(arrival|x|y)": ([-0-9.e+]+),?$} $line -> key value]} {
            dict set point $key $value
        } elseif {[regexp {^\},?$} $line] && $section ne "" && [dict exists $point pin]} {
            dict lappend path $section $point
            set point {}
        } elseif {[regexp {^\],?$} $line]} {
            set section ""
        } elseif {[regexp {^"(data_arrival_time|required_time|slack|margin)": ([-0-9.e+]+),?$} $line -> key value]} {
            dict set path $key $value
            if {$key eq "slack"} {
                lappend paths $path
                set path {}
            }
        }
    }
    close $channel
    if {![llength $paths]} { error "no paths read from $file" }
    return $paths
}

# Unit of an instance: the first level of its name, or two for a generate block
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {^(g_[^.]+\.[^./]+|[^./]+)[./]} $name -> unit]} { return $unit }
    return $name
}

proc ps {seconds} {
    return [format %.0f [expr {$seconds * 1e12}]]
}

# Split one path's delay into launch, logic and wire, and name its slowest cells
proc describe {path} {
    set points [dict get $path source_path]
    set clock_points [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
    set launch [expr {[llength $clock_points] ? [dict get [lindex $clock_points end] arrival] : 0.0}]
    set clock_to_q [expr {[dict get [lindex $points 0] arrival] - $launch}]
    set logic 0.0
    set wire 0.0
    set depth 0
    set stages {}
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
        set step [expr {[dict get $point arrival] - [dict get $previous arrival]}]
        if {[dict get $point instance] ne "" && [dict get $point instance] eq [dict get $previous instance]} {
            set logic [expr {$logic + $step}]
            incr depth
            lappend stages [list [regsub {_ASAP7_75t_} [dict get $point cell] _] $step]
        } else {
            set wire [expr {$wire + $step}]
        }
        set previous $point
    }
    set first [lindex $points 0]
    set last [lindex $points end]
    set length [expr {(abs([dict get $last x] - [dict get $first x]) + abs([dict get $last y] - [dict get $first y])) * 1e6}]
    set stages [lsort -real -decreasing -index 1 $stages]
    return [dict create clock_to_q $clock_to_q logic $logic wire $wire depth $depth length $length stages $stages]
}

# Summary figures
proc figures {kind} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    set failing [sta::endpoint_violation_count $kind]
    return [list $worst $total $failing]
}

set report $reports/place_$mode.rpt
set channel [open $report w]
lassign [figures max] setup_wns setup_tns setup_failing
lassign [figures min] hold_wns hold_tns hold_failing
puts $channel "Placed timing, $mode mode, slow corner, ideal clocks, placement parasitics"
puts $channel "Constraints: $sdc_file"
puts $channel ""
puts $channel [format "%-6s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" failing]
puts $channel [format "%-6s %10s %12s %10d" setup [ps [expr {min(0, $setup_wns)}]] [ps $setup_tns] $setup_failing]
puts $channel [format "%-6s %10s %12s %10d" hold [ps [expr {min(0, $hold_wns)}]] [ps $hold_tns] $hold_failing]
puts $channel [format "Worst setup slack %s ps, worst hold slack %s ps" [ps $setup_wns] [ps $hold_wns]]
puts "Timing $mode: setup WNS [ps [expr {min(0, $setup_wns)}]] ps, TNS [ps $setup_tns] ps, $setup_failing failing;\
    hold WNS [ps [expr {min(0, $hold_wns)}]] ps"

# Table of the worst paths
set json $reports/place_${mode}_paths.json
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format json > $json
set paths [lrange [lsort -real -index 1 -stride 2 [concat {*}[lmap path [read_paths $json] {list $path [dict get $path slack]}]]] 0 39]
puts $channel ""
puts $channel "Worst 20 setup paths. Launch is the clock-to-output delay of the start register or macro, logic the sum"
puts $channel "of cell delays after it, wire the sum of net delays, depth the number of cells, and dist the distance"
puts $channel "from start to end. The slowest cells of each path are listed below it. Full paths: place_${mode}_paths.rpt."
puts $channel ""
puts $channel [format "%3s %7s %5s %7s %7s %7s %7s  %s" # slack depth launch logic wire "dist" "start -> end (units)"]
set rank 0
foreach {path slack} $paths {
    incr rank
    set info [describe $path]
    set start [string map {\\ ""} [dict get $path startpoint]]
    set end [string map {\\ ""} [dict get $path endpoint]]
    puts $channel [format "%3d %7s %5d %7s %7s %7s %7.0f  %s -> %s (%s -> %s)" $rank [ps $slack] [dict get $info depth] \
        [ps [dict get $info clock_to_q]] [ps [dict get $info logic]] [ps [dict get $info wire]] \
        [dict get $info length] $start $end [unit_of $start] [unit_of $end]]
    set parts {}
    foreach stage [lrange [dict get $info stages] 0 4] {
        lappend parts "[lindex $stage 0] [ps [lindex $stage 1]]"
    }
    puts $channel [format "%44s slowest cells: %s" "" [join $parts ", "]]
}

# Failing endpoints by unit
set failing_json $reports/place_${mode}_failing.json
report_checks -path_delay max -group_path_count 100000 -slack_max 0 -format json > $failing_json
set by_unit [dict create]
if {$setup_failing > 0} {
    foreach path [read_paths $failing_json] {
        set unit [unit_of [dict get $path endpoint]]
        set slack [dict get $path slack]
        if {![dict exists $by_unit $unit]} { dict set by_unit $unit [list 0 0.0 0.0] }
        lassign [dict get $by_unit $unit] count worst total
        dict set by_unit $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    }
}
puts $channel ""
puts $channel "Failing setup endpoints by the unit that holds them"
puts $channel ""
puts $channel [format "%-28s %9s %10s %10s" unit endpoints "WNS (ps)" "TNS (ps)"]
foreach unit [lsort -command {apply {{a b} {
        upvar by_unit by_unit
        expr {[lindex [dict get $by_unit $a] 1] < [lindex [dict get $by_unit $b] 1] ? -1 : 1}}}} [dict keys $by_unit]] {
    lassign [dict get $by_unit $unit] count worst total
    puts $channel [format "%-28s %9d %10s %10s" $unit $count [ps $worst] [ps $total]]
}

# Endpoints near the clock by unit and by logic depth
# These are the work list of a faster clock, so they count where nothing fails yet.
set near_ps 50
set near_json $reports/place_${mode}_near.json
report_checks -path_delay max -group_path_count 100000 -slack_max $near_ps -format json > $near_json
set near_unit [dict create]
set near_depth [dict create]
set near_count 0
if {[sta::worst_slack_cmd max] < $near_ps * 1e-12} {
    foreach path [read_paths $near_json] {
        incr near_count
        set unit [unit_of [dict get $path endpoint]]
        set depth [dict get [describe $path] depth]
        set bin [expr {$depth / 5 * 5}]
        dict incr near_unit $unit
        dict incr near_depth $bin
    }
}
puts $channel ""
puts $channel "Setup endpoints under $near_ps ps by unit: $near_count"
puts $channel ""
foreach {unit count} [lsort -integer -decreasing -stride 2 -index 1 $near_unit] {
    puts $channel [format "%-28s %9d" $unit $count]
}
puts $channel ""
puts $channel "Setup endpoints under $near_ps ps by logic depth (cells on the path)"
puts $channel ""
foreach bin [lsort -integer [dict keys $near_depth]] {
    puts $channel [format "%2d to %2d cells %9d" $bin [expr {$bin + 4}] [dict get $near_depth $bin]]
}
close $channel

# Full paths for reference
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout capacitance slew} \
    -digits 1 > $reports/place_${mode}_paths.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/place_${mode}_hold.rpt

puts "Timing $mode: $report"
