# ----------------------------------------------------------------
# views.tcl  Abstract, parasitics and timing models for hand-off
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set view_dir   $::env(VIEW_DIR)
file mkdir $view_dir

set rules_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------
# The platform ships one set of extraction rules, so the slow and the
# fast parasitics are the same extraction under the corners' names.
if {$::env(VIEW_STEP) eq "abstract"} {
  read_db $layout_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/ddmc.lef

  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rules_file
  write_spef $view_dir/ddmc_slow.spef
  file copy -force $view_dir/ddmc_slow.spef $view_dir/ddmc_fast.spef
  exit 0
}

# ----------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------
set corner $::env(VIEW_CORNER)
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ  [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
             $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
if {![dict exists $corner_libs $corner]} {
  puts "VIEWS FAIL: corner $corner is none of [dict keys $corner_libs]"
  exit 1
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}

read_db $layout_dir/final.odb
set ::env(LAYOUT_SDC) $::env(VIEW_SDC)
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -for_timing -ext_model_file $rules_file

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ddmc_$corner -cell_name ddmc $view_dir/ddmc_$corner.lib
