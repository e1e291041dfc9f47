set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_OUT)
set platform  $::env(PLATFORM_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow corner comes first because it sets the units; macro views come last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# Pads would be taken as buffers, scan flops are swapped in after the floorplan,
# and the rest are barred by the platform too.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_lgcp_1}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so that sign-off's RTL
# check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SOURCES
# Flattened names keep the instance path with slashes (u_mem0/u_macro), as the
# constraints and the layout scripts name them.
set_flatten_separator /
set rtl_args [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

set sdc_dirs {}
foreach folder $::env(SYNTH_SDC_DIRS) {
  lappend sdc_dirs -read_dir $folder
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/netlist.v
