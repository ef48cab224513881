# Synthesis of an ECO's gate patch

# Read the settings that make passes
set out_dir     $::env(SYNTH_OUT)
set dont_use    $::env(SYNTH_DONT_USE)
set cell_libs   $::env(SYNTH_CELL_LIBS)
set top         $::env(SYNTH_TOP)
set sources     $::env(SYNTH_SOURCES)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $out_dir

# Read the cell libraries
set barred [split [string trim [read [open $dont_use]]] "\n"]
read_liberty -dont_use $barred {*}$cell_libs

# Keep every register, with the polarity of the design
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}

# Read the patch
read_rtl -top $top {*}$sources
link_design $top

# Time it well inside the core clock, in ps
# The patch's inputs come from released registers and its outputs go to their D pins, so
# it gets a period that leaves the layout's clock tree, wires and flop pins room.
create_clock -name core_clk -period 943 [get_ports clk]

# Synthesize and write
synthesize -effort high -period $::env(SYNTH_PERIOD_PS)
write_netlist -flat $out_dir/$top.v
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
