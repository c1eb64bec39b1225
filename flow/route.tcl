# ----------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------
set library_corners {slow fast}
source $flow_dir/libraries.tcl
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Macro clock fanout
# ----------------------------------------------------------------
# An early macro hangs its two clock pins on a tree net that already
# drives seven buffers, which breaks the kit's fanout limit of 8. The
# pins then get a buffer of the bypassed driver's size, fed from that
# driver's input, so that the lead over the lane registers is kept.
set fanout_limit 8

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set clock_net [[$inst findITerm A_CLK] getNet]
  if {[llength [net_loads $clock_net]] <= $fanout_limit} {
    continue
  }
  set driver [net_driver $clock_net]
  set upper_net [[$driver findITerm A] getNet]
  if {[llength [net_loads $upper_net]] >= $fanout_limit} {
    puts "ROUTE FAIL: [$inst getName] clock net [$clock_net getName] is over the fanout limit and its upper net is full"
    exit 1
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [$driver getLocation]
  set name [$inst getName]
  set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] \
    -load_pins [list $name/A_CLK $name/B_CLK] \
    -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
    -buffer_name clkbuf_macro -net_name clknet_macro]
  if {[catch {$buffer getName} buffer_name]} {
    set buffer_name [get_full_name $buffer]
  }
  set input [$block findInst $buffer_name]
  set input_term [$input findITerm A]
  $input_term disconnect
  $input_term connect $upper_net
  puts [format "ROUTE macro %s clock pins on %s behind %s" $name [[[$input findITerm X] getNet] getName] \
    [$input getName]]
}
detailed_placement

# ----------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ----------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------
# Shift mode times the paths between the two clocks, which arrive from
# the tester in phase, and the scan outputs against the core clock.
# Those miss hold unless they are repaired here with both modes loaded.
proc read_mode {mode sdc} {
  sta::redirect_string_begin
  read_sdc -mode $mode $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  # Notes on modes and scenes being set up are expected here: the first
  # named mode takes over the unnamed one and its two corners.
  regsub -all -line {^\[WARNING STA-(3451|3373|1556)\].*$} $messages {} messages
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    puts "CONSTRAINTS FAIL: $sdc does not read cleanly in mode $mode"
    exit 1
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

read_mode func  $::env(LAYOUT_SDC)
read_mode shift $::env(LAYOUT_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $slow_libs
define_scene shift_fast -mode shift -liberty $fast_libs
set_mode shift
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------
# Diodes are added on the global routes, with 30 % kept below the
# ratios, so that the detailed router's detours stay within the rules.
set antenna_diode       sg13g2_antennanp
set antenna_margin      30
repair_antennas $antenna_diode -ratio_margin $antenna_margin
global_connect
detailed_placement
global_route -start_incremental
global_route -end_incremental
set antenna_count [check_antennas -report_file $report_dir/global_antenna.rpt]
if {$antenna_count != 0} {
  puts "ROUTE FAIL: $antenna_count antenna violations remain on the global routes"
  exit 1
}

# ----------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

set antenna_count [check_antennas -report_file $report_dir/routed_antenna.rpt]
if {$antenna_count != 0} {
  puts "ROUTE FAIL: $antenna_count antenna violations on the detailed routes"
  exit 1
}

# ----------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------
filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  puts "ROUTE FAIL: illegal placement: $message"
  exit 1
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "ROUTE FAIL: supply $net is not connected: $message"
    exit 1
  }
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/routed.odb
write_def $layout_dir/routed.def
write_verilog $layout_dir/routed.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format summary > $report_dir/routed_worst_summary.rpt
