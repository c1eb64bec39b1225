# ----------------------------------------------------------------
# placement_paths.tcl  Worst paths of a placed layout by kind
# ----------------------------------------------------------------

set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
set library_corners {slow}
source $flow_dir/libraries.tcl
read_db $::env(PATHS_DB)
source $flow_dir/read_constraints.tcl
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Read paths of the macros, whose clocks are still ideal here, apart
# from the register paths that the RTL and synthesis decide
set macros      [get_cells -filter "ref_name == $sram_master" *]
set macro_out   [get_pins -of_objects $macros -filter "direction == output"]
set macro_in    [get_pins -of_objects $macros -filter "direction == input"]
set register_d  [all_registers -data_pins]
set register_ck [all_registers -clock_pins]

puts "PATHS read paths from the macros"
report_checks -path_delay max -through $macro_out -group_path_count 5 -format end
puts "PATHS register to register, macros left out"
set logic_starts {}
foreach pin $register_ck {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
    lappend logic_starts $pin
  }
}
report_checks -path_delay max -from $logic_starts -to $register_d -group_path_count 20 \
  -endpoint_path_count 1 -format end
puts "PATHS into the macros"
report_checks -path_delay max -to $macro_in -group_path_count 5 -format end
puts "PATHS from inputs"
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -format end
puts "PATHS to outputs"
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -format end
