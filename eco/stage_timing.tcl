# ----------------------------------------------------------------
# stage_timing.tcl  Slack and transition of a layout at one corner
# ----------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
set def_file $::env(TIMING_DEF)
set corner   $::env(TIMING_CORNER)
set mode     $::env(TIMING_MODE)
set source   $::env(TIMING_PARASITICS)

# One corner a session, so that no view of the other corner mixes in
if {$corner eq "fast"} {
  set slow_libs $fast_libs
}
set library_corners [list $corner]
source $flow_dir/libraries.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set ::clock_tree_built 1
read_sdc constraints/ddmc_$mode.sdc
set_propagated_clock [all_clocks]

# The layout's own extraction, as its repair steps time, or the
# sign-off's SPEF of this corner
if {$source eq "layout"} {
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} elseif {[file exists $source]} {
  read_spef $source
} else {
  puts "TIMING FAIL: no parasitics $source"
  exit 1
}

set worst_slew 0.0
set worst_pin  ""
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew < 1e6 && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
proc worst_slack {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 4
  set text [sta::redirect_string_end]
  if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $text -> slack]} {
    puts "TIMING FAIL: unparsed worst slack: $text"
    exit 1
  }
  return $slack
}
set setup [worst_slack max]
set hold  [worst_slack min]
puts [format "TIMING %-5s %-6s %-10s setup %7.3f hold %7.3f transition %6.3f %s" $corner $mode \
  [expr {$source eq "layout" ? "layout" : "signoff"}] $setup $hold $worst_slew $worst_pin]
