# ----------------------------------------------------------------
# cts.tcl  Clock trees, early SRAM clocks and timing repair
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
read_db $layout_dir/placed.odb
source $flow_dir/read_constraints.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffer_list -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------
# Each macro's clock pins move up the tree, one level at a time, until
# they lead the lane registers by the planned amount at the slow
# corner. That buys read-path setup and hold room at the macro inputs.
set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

proc clock_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  return [expr {1e9 * [sta::Pin_arrival $sta_pin rise max]}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [regexp $lane_name_pattern [$inst getName] -> lane]} {
    lappend lane_registers($lane) $inst
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  regexp $sram_name_pattern [$inst getName] -> lane half
  set total 0.0
  foreach register $lane_registers($lane) {
    set total [expr {$total + [clock_arrival $register CLK]}]
  }
  set register_arrival [expr {$total / [llength $lane_registers($lane)]}]

  for {set level 0} {$level < 4} {incr level} {
    set lead [expr {$register_arrival - [clock_arrival $inst A_CLK]}]
    if {$lead >= $sram_clock_lead} {
      break
    }
    set driver ""
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set upper_net [[$driver findITerm A] getNet]
    foreach pin {A_CLK B_CLK} {
      set term [$inst findITerm $pin]
      $term disconnect
      $term connect $upper_net
    }
    estimate_parasitics -placement
  }
  puts [format "CTS %s leads its lane registers by %.3f ns" [$inst getName] $lead]
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement

if {[catch {check_placement -verbose} message]} {
  puts "CTS FAIL: illegal placement: $message"
  exit 1
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format summary > $report_dir/cts_worst_summary.rpt
report_checks -path_delay min -group_path_count 5 -format summary > $report_dir/cts_worst_hold_summary.rpt

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/cts.odb
write_def $layout_dir/cts.def
