# Power grid

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $out/1_2_scan.odb

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.128 -pitch $m7_pitch -offset $vertical_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing 1.0 -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing 1.0 -pitch $m9_pitch -offset $vertical_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep the upper vias apart
# The default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid: M5 straps across the M4 supply pins of every macro
# Its halo is narrower than the row cut, so the core straps still reach the rails beside a macro.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
    -orient {R0 R180 MX MY} -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Count the M5 straps over each macro
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set thin {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $m5} { continue }
                set overlap [expr {min([$wire yMax], [$box yMax]) - max([$wire yMin], [$box yMin])}]
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && $overlap > 0.9 * [$box dy]} {
                    incr count
                }
            }
        }
        if {$count < 3} { lappend thin "[$inst getName] $net_name $count" }
    }
}
if {[llength $thin]} { error "macros with fewer than three M5 straps a net: $thin" }
puts "Power grid: every macro has at least three M5 straps a net"

# Check both nets
foreach net_name {VDD VSS} {
    check_power_grid -net $net_name -floorplanning
}

write_db $out/2_pdn.odb
write_def $out/2_pdn.def
