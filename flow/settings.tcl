# Layout settings

# Platform
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
# Threshold flavors: the ones synthesis maps to, so that repair adds no other
set vt_flavors {L SL}
set cell_lefs {}
foreach vt $vt_flavors {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef]
set cell_gds {}
foreach vt $vt_flavors {
    lappend cell_gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_tech $platform/KLayout/asap7.lyt
set rc_script $platform/setRC.tcl
set extraction_rules $platform/rcx_patterns.rules
set track_script $platform/openRoad/make_tracks.tcl
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Slow corner libraries
set slow_libs {}
foreach vt $vt_flavors {
    foreach group {AO_ INVBUF_ OA_ SIMPLE_} stamp {211120 220122 211120 211120} {
        lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_${stamp}.lib.gz
    }
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set macro_libs [list $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_64x64.lib]
lappend slow_libs {*}$macro_libs

# Fast corner libraries
# The register files have a typical view only, so both corners share it.
set fast_libs {}
foreach lib [lrange $slow_libs 0 end-[llength $macro_libs]] {
    lappend fast_libs [string map {_SS_ _FF_} $lib]
}
lappend fast_libs {*}$macro_libs

# Outline
# The floorplan sizes the core for the starting utilization at this aspect, from
# the synthesized cells with scan flops, the taps and the macros. The released
# databases put the register files in rows on a wide core; the tall outline
# (FLOORPLAN_STYLE=columns) puts the same pairs in columns on a core 1:1.5 wide
# to tall, with the ports turned a quarter clockwise.
set floorplan_style rows
if {[info exists ::env(FLOORPLAN_STYLE)]} {
    set floorplan_style $::env(FLOORPLAN_STYLE)
}
if {$floorplan_style ni {rows columns}} {
    error "FLOORPLAN_STYLE is $floorplan_style, not rows or columns"
}
set core_margin 2.0
set utilization 0.54
set aspect [expr {$floorplan_style eq "rows" ? 1.5 : 1 / 1.5}]

# Released cores in sites and rows, by the cell name of the hand-off views
# A netlist that changes after its database was released is placed on the same
# core, so that the abstract and every pin stay where the chip has them.
set released_cores [dict create \
    nautical_cc        {4244 566} \
    nautical_cc_lanes4 {4572 610} \
    nautical_cc_1200   {4309 575} \
    nautical_cc_tall   {2842 853}]
set outline_cell [expr {[info exists ::env(OUTLINE_CELL)] ? $::env(OUTLINE_CELL) : ""}]

# Macros
set macro_masters {fakeregfile_128x64 fakeregfile_64x64}
set macro_halo 2.0
set pin_channel 10.0
set pair_gap_min 10.0

# Pins
# Pins on the west and east edges are on M4 and those on the north and south
# edges on M5, the layers that run across each edge.
set pin_layer_ew M4
set pin_layer_ns M5
set control_pin_pitch 0.192
if {$floorplan_style eq "rows"} {
    set tile_edge west
    set line_edge east
    set control_edge south
} else {
    set tile_edge north
    set line_edge south
    set control_edge west
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Routing layers
# M1 carries the cell pins and rails, so signal routing starts on M2 within the M1 to M7 budget.
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M8 M9}
set supply_pin_layer M9

# Scan
set scan_chains 9
set scan_clk_chains 8
set scan_enable scan_en
set scan_sync_pattern {(^|\.)u_[a-z_]*sync[a-z_0-9]*\.}

# Placement
set place_density 0.62

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
# At 21.6 um the first whole sign-off run read a static drop of 3.42% on VDD, worst
# at a clock buffer in a north pin channel, which no M7 strap crossed; at half the
# pitch every 10 um channel lies within about 5 um of an M7 strap and the M9 pins
# and M8 crossings double.
set m7_width 0.544
set m7_pitch 10.8
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 10.8
# Offset of the first M7 and M9 straps from the core's west edge. In the columns
# the first whole sign-off run read its worst drop (2.32% on VSS) at L0, an outer
# macro of the east column, whose nearest VSS straps on M7 and M9 stood 0.7 um
# west of it. At 5 um the first and last VDD and VSS straps of both layers lie
# over the outer macros of both columns.
set vertical_strap_offset [expr {$floorplan_style eq "rows" ? 4.0 : 5.0}]
set macro_m5_width 0.12
set macro_m5_pitch 2.4
set macro_grid_halo 1.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# Clock tree
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's average.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_max_skew 40
set macro_gate_master ICGx4_ASAP7_75t_SL
set clock_insertion_limit 350
# Synthesis estimate of the tree behind an inferred gate, and the placed slack
# that every enable keeps after it before the tree is built
set enable_subtree_estimate 55
set enable_slack_goal 20
set clock_skew_limit 80

# Post-tree repair
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5
# Extraction read hold up to 9 ps below the global route's estimate at the scan inputs,
# so the repair on the global routes keeps a wider margin.
set route_hold_margin 10
# Hold repair on the extracted routes runs when hold falls below this floor (ps).
# The released databases keep 0, so that they rebuild exactly. The tall
# outline's route left 1.1 ps at FF into raw 3's write data, and flat timing
# at the chip can take 4 to 6 ps from hold inside a block, so it repairs up to
# the hold margin.
set route_hold_floor [expr {$floorplan_style eq "rows" ? 0 : $hold_margin}]
set setup_margin 0

# Routing
set layer_adjustment 0.25
set route_passes 3

# Register files have no layout, so the merge streams them empty, as black boxes
set gds_allow_empty {fakeregfile_.*}

# Fill
# Each gap takes fill of the flavor of the cells beside it, so every flavor needs its own.
set fill_masters {}
foreach vt $vt_flavors {
    lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
