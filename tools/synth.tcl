# Nautical-CC synthesis

# Words: OUT_DIR TOP THREADS TIMING [NAME=VALUE ..]. TIMING lists the SDC files, or a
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
# for an SDFH cell. Scan flops are placed by the flow. Of the clock gates only
# the one that the RTL wrapper instantiates stays free, for inferred gates.
set clock_gate_cell ICGx1_ASAP7_75t_L
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICG*_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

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
  foreach sdc $timing {
    read_sdc -read_dir /opt/signoff $sdc
  }

  # Count port budgets from the registers' clock edge, as sign-off does from the
  # mean clock arrival. Without a latency at the clock pins, synthesis would move
  # every port budget by its own estimate of the tree (about 180 ps here). The
  # latency is 1 fs, not 0, because synthesis counts the tree behind clock gates
  # only where a given latency is above 0.
  foreach clock [all_clocks] {
    set_clock_latency 0.001 [get_property $clock sources]
  }

  # Time each clock gate's enable against the tree behind the gate, which
  # reaches the gate's registers later than the gate itself. The figures fit the
  # release 1.0 tree: 55 ps behind a gate of 10 flops, 89 ps at 284 and 144 ps at
  # 3,000. A set_clock_gating_check margin changes nothing in this synthesis.
  set layout_figures {latency 55 latency_growth 0.25}

  # Price the SLVT twins higher where a build asks for it (SYNTH_LEAK_PRICE),
  # since a faster clock otherwise takes more of them than the share allows
  if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
    lappend layout_figures leak_price $::env(SYNTH_LEAK_PRICE)
  }
  set_layout_estimate -figures $layout_figures
}

# Keep the instantiated clock gates, also one whose enable turns out constant
set clock_gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*} *]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}
puts "synth: $top, [llength $clock_gates] clock gates kept"

# Gate the clock of every set of at least 8 registers that share a load enable,
# at most 32 behind one gate, in place of their feedback muxes. The flow ties
# each gate's test pin to the scan enable. The ECO's added logic is built
# without inferred gates (SYNTH_CLOCK_GATING=0), so that it joins the frozen
# netlist as plain registers.
if {![info exists ::env(SYNTH_CLOCK_GATING)] || $::env(SYNTH_CLOCK_GATING)} {
  set_clock_gating -cells $clock_gate_cell -min_bits 8 -max_bits 32
}

synthesize -stages $out_dir/stages {*}$synthesize_options

# Write the netlist and reports
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 > $out_dir/paths.rpt
report_check_types > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
puts "synth: wrote $out_dir/$top.v"
