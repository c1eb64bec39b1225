# ----------------------------------------------------------------
# noise_layout.tcl  Router's coupled extraction and crosstalk warning
# ----------------------------------------------------------------

set tools_dir [file dirname [file normalize [info script]]]
source $tools_dir/../flow/settings.tcl
set def_file  $::env(NOISE_DEF)
set spef_file $::env(NOISE_LAYOUT_SPEF)

set library_corners {slow}
source $tools_dir/../flow/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
read_sdc $::env(NOISE_SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Couplings by pairs of nets at the nominal corner, kept in the SPEF
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -pairs
write_spef $spef_file

# The repair step names the worst net ahead of set or reset pins that
# switching neighbours could flip (RSZ-9971). Its changes are not kept.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -pairs -for_timing
repair_design
puts "NOISE router's estimate done"
