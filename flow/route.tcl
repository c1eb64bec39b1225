# ----------------------------------------------------------------
# route.tcl  Global and detailed routing, fill and final checks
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
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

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
