# ----------------------------------------------------------------
# rcx_extract.tcl  The sign-off's kind of extraction of a routed DEF
# ----------------------------------------------------------------
# The closing ECO judges the macro clock leads on the same extraction
# as the sign-off and the clock report: OpenRCX with the platform's
# rules, couplings kept. The layout tool's own extraction read the
# leads of run r19 up to 0.06 ns off it, either way.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set def_file   $::env(RCX_DEF)
set spef_file  $::env(RCX_SPEF)
set rules_file $platform_dir/rcx_patterns.rules
foreach file [list $def_file $rules_file] {
  if {![file exists $file]} {
    puts "RCX FAIL: $file is missing"
    exit 1
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
puts "RCX $def_file extracted to $spef_file"
