# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set database $::env(VIEWS_FLOW)
set views $::env(VIEWS_OUT)
set view $::env(VIEW)
set cell $::env(VIEW_CELL)

# Pick the libraries of the session
# A Liberty view is written in a session that reads its own corner alone. With
# both corners loaded, the fast model took the slow corner's clock-to-output.
set cell_libs(ss) [lrange $slow_libs 0 end-[llength $macro_libs]]
set cell_libs(ff) [lrange $fast_libs 0 end-[llength $macro_libs]]
set cell_libs(tt) [lmap lib $cell_libs(ss) { string map {_SS_ _TT_} $lib }]
# A timing model is written for each mode, functional (VIEW ss, tt or ff) and scan
# shift (VIEW shift_ss, shift_tt or shift_ff).
switch $view {
    ss - tt - ff { set mode func; set corner $view }
    shift_ss - shift_tt - shift_ff { set mode shift; set corner [string range $view 6 end] }
    abstract { set mode {}; set corner {} }
    default { error "VIEW is abstract, ss, tt, ff, shift_ss, shift_tt or shift_ff, not '$view'" }
}
if {$view eq "abstract"} {
    set libs [concat $cell_libs(ss) $macro_libs $cell_libs(ff)]
} else {
    set libs [concat $cell_libs($corner) $macro_libs]
}
foreach lib $libs {
    if {![file exists $lib]} { error "no library $lib" }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $database/6_final.odb
set ::clock_tree_built 1

if {$view eq "abstract"} {
    # Write the abstract
    # Every layer that the block uses is blocked over the whole outline, so the
    # chip routes over the block on free layers only and reaches the pins at the edge.
    set lef $views/$cell.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Put the abstract's outline on the die
    # The writer sizes the macro from (0, 0) and keeps the DEF's coordinates in
    # the shapes, so LEF, DEF and GDS share one origin. The die's corner is at
    # that origin, and ORIGIN and FOREIGN give its offset, which is then 0.
    set die [[ord::get_db_block] getDieArea]
    set units [[ord::get_db_block] getDefUnits]
    set die_x [expr {[$die xMin] / double($units)}]
    set die_y [expr {[$die yMin] / double($units)}]
    set die_width [expr {[$die dx] / double($units)}]
    set die_height [expr {[$die dy] / double($units)}]
    set handle [open $lef]
    set lines [split [read -nonewline $handle] "\n"]
    close $handle
    set edited 0
    set renamed 0
    set handle [open $lef w]
    puts $handle "# Nautical-CC abstract, written by flow/7_views.tcl from the routed database"
    foreach line $lines {
        if {[string match "# generated-by:*" $line]} {
            continue
        }

        # Give the macro the view's cell name
        if {$cell ne "nautical_cc" && [regexp {^(\s*)(MACRO|END) nautical_cc$} $line -> indent keyword]} {
            set line "$indent$keyword $cell"
            incr renamed
        }
        if {[regexp {^(\s*)FOREIGN nautical_cc 0 0 ;$} $line -> indent]} {
            set line [format "%sFOREIGN %s %.3f %.3f ;" $indent $cell $die_x $die_y]
            incr edited
        } elseif {[regexp {^(\s*)SIZE \S+ BY \S+ ;$} $line -> indent]} {
            puts $handle [format "%sORIGIN %.3f %.3f ;" $indent [expr {0.0 - $die_x}] [expr {0.0 - $die_y}]]
            set line [format "%sSIZE %.3f BY %.3f ;" $indent $die_width $die_height]
            incr edited
        }
        puts $handle $line
    }
    close $handle
    if {$edited != 2} {
        error "the abstract has no single FOREIGN and SIZE statement to place on the die"
    }
    if {$cell ne "nautical_cc" && $renamed != 2} {
        error "the abstract has no single MACRO and END statement to rename to $cell"
    }
    puts [format "Views: wrote %s, outline %.3f x %.3f um from (%.3f, %.3f)" $lef $die_width $die_height $die_x $die_y]

    # Time both modes at both corners on the hand-off parasitics
    set timing_modes [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]
    source [file join [file dirname [info script]] timing_setup.tcl]
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    foreach mode {func shift} {
        read_spef -corner ${mode}_slow $views/${cell}_ss.spef
        read_spef -corner ${mode}_fast $views/${cell}_ff.spef
    }
    read_modes_again
    report_scenes "Views"

    # Write each mode's constraints with the reference registers resolved
    # The port budgets name the register nearest the mean clock arrival, which the
    # committed SDC finds with a procedure of the sign-off command. The written file names that
    # register, so it reads in any timer without that procedure.
    foreach mode {func shift} {
        set sdc $views/$cell.$mode.sdc
        write_sdc -mode $mode -digits 4 $sdc

        # Drop the library from each driving cell
        # The writer names the slow library, which a session at another corner does not load.
        set handle [open $sdc]
        set lines [split [read -nonewline $handle] "\n"]
        close $handle
        set handle [open $sdc w]
        puts $handle "# Nautical-CC $mode mode, written by flow/7_views.tcl from constraints/nautical_cc.$mode.sdc"
        puts $handle "# on the routed database, with each port budget's reference register resolved"
        foreach line $lines {
            if {[string match "set_driving_cell *" $line]} {
                regsub {^set_driving_cell -library \S+ } $line "set_driving_cell " line
            }
            if {$line eq "current_design nautical_cc"} {
                set line "current_design $cell"
            }
            puts $handle $line
        }
        close $handle
        puts "Views: wrote $sdc"
    }
} else {
    # Time the mode on the corner's parasitics
    # The constraints are the mode's hand-off SDC without set_driving_cell,
    # because the model would count the clock port's driver into every arc.
    # The shift SDC holds scan_en and scan_mode at 1, so that model has the
    # arcs at scan_in and the clock-to-output at scan_out that shift takes,
    # and none at scan_en or scan_mode.
    if {$mode eq "func"} {
        set model_sdc $::env(MODEL_SDC)
        set library ${cell}_$corner
        set described "the functional constraints"
    } else {
        set model_sdc $::env(MODEL_SHIFT_SDC)
        set library ${cell}_shift_$corner
        set described "the scan shift constraints"
    }
    read_spef $views/${cell}_$corner.spef
    read_sdc $model_sdc
    set_propagated_clock [all_clocks]
    puts [format "Views: %s mode, %s corner, setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Write the timing model of the mode and corner
    set model $views/$library.lib
    write_timing_model -library_name $library -cell_name $cell $model

    # Note the mode and the register files' view in the model's header
    set handle [open $model]
    set text [read $handle]
    close $handle
    set handle [open $model w]
    # The functional models keep the header of their release
    if {$mode eq "func"} {
        puts $handle "/* Nautical-CC timing model, corner [string toupper $corner], written by flow/7_views.tcl"
    } else {
        puts $handle "/* Nautical-CC timing model, scan shift mode, corner [string toupper $corner], written by flow/7_views.tcl"
    }
    puts $handle "   from the routed database, its extracted parasitics and $described"
    puts $handle "   without driving cells. The register files (fakeregfile_128x64, fakeregfile_64x64)"
    puts $handle "   have a typical view only, which serves every corner, so arcs and checks through"
    puts $handle "   them are estimates. */"
    regsub -line {^/\* generated-by:.*\*/\n} $text {} text
    puts -nonewline $handle $text
    close $handle
    puts "Views: wrote $model"
}
