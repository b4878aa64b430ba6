# Timing setup

# Read the constraints of one mode, or of every mode at both corners
# The scenes need the fast libraries, which only the stages from the clock tree on read.
if {[info exists timing_modes]} {
    foreach {mode file} $timing_modes {
        read_sdc -mode $mode $file
    }
    foreach {mode file} $timing_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libs
        define_scene ${mode}_fast -mode $mode -liberty $fast_libs
    }
} else {
    read_sdc $sdc_file
}
source $rc_script
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx*}

# Print setup and hold slack of every scene, in ps
proc report_scenes {label} {
    foreach scene [sta::scenes] {
        set name [$scene name]
        set figures {}
        foreach kind {max min} {
            lappend figures [expr {[sta::worst_slack_scene $scene $kind] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $scene $kind] * 1e12}]
        }
        puts [format "%s: %-10s setup WNS %7.1f TNS %9.1f, hold WNS %7.1f TNS %9.1f ps" $label $name {*}$figures]
    }
}

# Read every mode's constraints again once the wires are known
# The port budgets refer to the register nearest the mean clock arrival, which the
# SDC picks while it is read. Read before the wires, it picked a register 3 ps off
# the mean, and the repair then left a scan input 4 ps short of hold.
proc read_modes_again {} {
    global timing_modes
    foreach {mode file} $timing_modes {
        read_sdc -mode $mode $file
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}
