# Placed design checks

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set mode $::env(MODE)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/3_place.odb

set block [ord::get_db_block]
set failures {}

# Check that every constraint matches something
tee -variable sdc_log -quiet [list read_sdc $::env(SDC_FILE)]
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing|left out} $line]} {
        lappend failures "constraint: $line"
    }
}
puts "Checks $mode: constraints read from $::env(SDC_FILE)"

# Check that every endpoint is timed
# The reset synchronizers' first stages have no clocked check, only the
# set_max_delay from their asynchronous pins, so an endpoint that a max-delay
# path reaches counts as timed.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set untimed {}
foreach line [split [string trim $setup_log] "\n"] {
    set pin [string trim $line]
    if {$pin eq "" || [regexp {unconstrained endpoint} $line]} { continue }
    if {[regexp {unclocked|no clock} $line]} {
        lappend untimed $line
        continue
    }
    tee -variable path_log -quiet [list report_checks -to [get_pins $pin] -format end]
    if {[regexp {max_delay|slack} $path_log]} {
        puts "Checks $mode: $pin is timed by its set_max_delay alone"
    } else {
        lappend untimed $pin
    }
}
foreach line [lrange $untimed 0 20] {
    lappend failures "timing: untimed $line"
}
puts "Checks $mode: check_setup done"

# Check the placement, macros included
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro: $name overlaps $other_name"
        }
    }
    lappend macros [list $name $box]
}
puts "Checks $mode: [llength $macros] macros checked"

# Check the supply nets
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "supply: $net_name: $message"
    }
}
puts "Checks $mode: supply nets checked"

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] checks failed in $mode mode"
}
puts "Checks $mode: all passed"
