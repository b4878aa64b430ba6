# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
set views $::env(VIEWS_OUT)
set view $::env(VIEW)
file mkdir $views

# Pick the libraries of the session
# With both corners loaded, the fast model took the slow corner's clock-to-output,
# so each Liberty view is written in a session that reads one corner alone.
switch $view {
    slow { set libs $slow_libs }
    fast { set libs $fast_libs }
    abstract { set libs [concat $slow_libs [lrange $fast_libs 0 end-[llength $macro_libs]]] }
    default { error "VIEW is slow, fast or abstract, not '$view'" }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $out/6_final.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
    # Write the abstract
    # Every layer that the block uses is blocked over the whole outline, so the
    # chip routes over the block on free layers only and reaches the pins at the edge.
    write_abstract_lef -bloat_occupied_layers $views/nautical_cc.lef
    puts "Views: wrote $views/nautical_cc.lef"

    # Time both modes at both corners on the extracted wires, as sign-off does
    set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
    source [file join [file dirname [info script]] timing_setup.tcl]
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    read_spef $out/6_final.spef
    read_modes_again
    report_scenes "Views"

    # Write each mode's constraints with the reference registers resolved
    # The port budgets name the register nearest the mean clock arrival, which the
    # committed SDC finds with the sign-off helper. The written file names that
    # register, so it reads in any timer without the helper.
    foreach mode {func shift} {
        write_sdc -mode $mode -digits 4 $views/nautical_cc.$mode.sdc
        puts "Views: wrote $views/nautical_cc.$mode.sdc"
    }
} else {
    # Time the functional mode on the extracted wires
    # The constraints have no set_driving_cell, because the model would count the
    # clock port's driver into every arc.
    read_spef $out/6_final.spef
    read_sdc $::env(MODEL_SDC)
    set_propagated_clock [all_clocks]
    puts [format "Views: %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $view \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Write the timing model of the corner
    # The register files have a typical view only, so the model's paths through
    # them are estimates at both corners.
    set corner [dict get {slow ss fast ff} $view]
    write_timing_model -library_name nautical_cc_$corner -cell_name nautical_cc $views/nautical_cc_$corner.lib
    puts "Views: wrote $views/nautical_cc_$corner.lib"
}
