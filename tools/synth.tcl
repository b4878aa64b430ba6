# Nautical-CC synthesis

# Words: OUT_DIR TOP THREADS TIMING [NAME=VALUE ..]. TIMING is the SDC file, or a
# period in ps for a unit built alone, whose ports no SDC of the project describes.
lassign $argv out_dir top threads timing
set parameters [lrange $argv 4 end]
file mkdir $out_dir
set_thread_count $threads

# Read the slow-corner cells, LVT first since it sets the units and the flops,
# and the register files last, because their Liberty is in ns
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

# Record the libraries for the equivalence check
set list [open $out_dir/libraries.txt w]
puts $list [join $libraries \n]
close $list

# Read the layout views and wire values
read_lef $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef \
  $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Bar every flop without a scan twin (a Q output, a falling edge with Q, an
# asynchronous set or reset) and the latches, so that the flow can swap each flop
# for an SDFH cell. Scan flops and clock gates are placed by hand or by the flow.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*}

# Read the sources, package first
set sources [lsort [glob rtl/*.sv]]
set sources [linsert [lsearch -all -inline -not -exact $sources rtl/cc_pkg.sv] 0 rtl/cc_pkg.sv]
set rtl_options {}
foreach parameter $parameters {
  lappend rtl_options -parameter $parameter
}
read_rtl -top $top {*}$rtl_options $sources

# Keep every register of the source under its name and polarity, for the
# register-by-register checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constrain
set synthesize_options {}
if {[string is integer -strict $timing]} {
  lappend synthesize_options -period $timing
} else {
  read_sdc -read_dir /opt/signoff $timing

  # Count port budgets from the registers' clock edge, as sign-off does from the
  # mean clock arrival. Without a latency at the clock pins, synthesis would move
  # every port budget by its own estimate of the tree (about 180 ps here).
  foreach clock [all_clocks] {
    set_clock_latency 0 [get_property $clock sources]
  }
}

# Keep the instantiated clock gates, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: $top, [llength $clock_gates] clock gates kept"

synthesize -stages $out_dir/stages {*}$synthesize_options

# Write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
puts "synth: wrote $out_dir/$top.v"
