# Block synthesis

# Read the settings that make passes
set out_dir     $::env(SYNTH_OUT)
set file_list   $::env(SYNTH_FILE_LIST)
set dont_use    $::env(SYNTH_DONT_USE)
set sdc_file    $::env(SYNTH_SDC)
set cell_libs   $::env(SYNTH_CELL_LIBS)
set macro_libs  $::env(SYNTH_MACRO_LIBS)
set top         $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the cell libraries, then the macros
# The first library sets the units (ps, fF), so the macros' ns and pF views come last.
set barred [split [string trim [read [open $dont_use]]] "\n"]
puts "synth: [llength $barred] cells barred by $dont_use"
read_liberty -dont_use $barred {*}$cell_libs
read_liberty {*}$macro_libs

# Keep every register of the source
# Signoff's RTL check pairs registers by name, so constant and equal registers must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Read the RTL
set sources [split [string trim [read [open $file_list]]] "\n"]
set includes {}
if {[file exists $::env(SYNTH_INCLUDE_LIST)]} {
  foreach folder [split [string trim [read [open $::env(SYNTH_INCLUDE_LIST)]]] "\n"] {
    lappend includes -include $folder
  }
}
puts "synth: [llength $sources] source files"
read_rtl -top $top {*}$includes {*}$sources
link_design $top

# Keep the reset synchronizers as written
# Their test bypass must stay an AND and an OR, so that test_mode = 0 visibly cuts the raw
# reset off from the logic behind them.
set_dont_touch {u_core_reset u_fifo_reset_core u_fifo_reset_smp}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Synthesize
set options {}
if {[info exists ::env(SYNTH_OPTIONS)]} {
  set options $::env(SYNTH_OPTIONS)
}
puts "synth: options '$options'"
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  puts "synth: layout figures '$::env(SYNTH_FIGURES)'"
  set_layout_estimate -figures $::env(SYNTH_FIGURES)
}
synthesize -stages $out_dir/stages {*}$options

# Write the netlist and reports
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns > $out_dir/tns.rpt
report_checks -unconstrained -path_count 5 > $out_dir/unconstrained.rpt
