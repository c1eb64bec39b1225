# ----------------------------------------------------------------
# place.tcl  Global and detailed placement with scan stitching
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------
set library_corners {slow}
source $flow_dir/libraries.tcl
read_db $layout_dir/floorplan.odb

source $flow_dir/read_constraints.tcl
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------
if {[llength $signal_tree_roots]} {
  set signal_tree_step collapse
  source $flow_dir/signal_trees.tcl
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
if {[llength $signal_tree_roots]} {
  unset_dont_touch [get_nets $signal_tree_nets]

  # Buffers behind tie cells carry only a constant, which the timer
  # does not time, so their long wires would go unrepaired. They go,
  # and each load gets a tie cell of its own.
  for {set round 0} {$round < 8} {incr round} {
    set tie_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ni [list $tie_high_master $tie_low_master]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
            lappend tie_buffers [[$load getInst] getName]
          }
        }
      }
    }
    if {[llength $tie_buffers] == 0} {
      break
    }
    puts "PLACE [llength $tie_buffers] buffers behind tie cells removed"
    remove_buffers {*}[lsort -unique $tie_buffers]
  }
  repair_tie_fanout -separation $tie_separation $tie_high_master/L_HI
  repair_tie_fanout -separation $tie_separation $tie_low_master/L_LO
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
source $flow_dir/scan_stitch.tcl
if {[llength $signal_tree_roots]} {
  set signal_tree_step build
  source $flow_dir/signal_trees.tcl
}

source $flow_dir/check_constraints.tcl

# ----------------------------------------------------------------
# Legalization and repair
# ----------------------------------------------------------------
detailed_placement
estimate_parasitics -placement
buffer_ports
foreach port $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design {*}$repair_design_options
foreach port $repair_free_ports {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement
improve_placement
estimate_parasitics -placement

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  puts "PLACE FAIL: illegal placement: $message"
  exit 1
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "PLACE FAIL: supply $net is not connected: $message"
    exit 1
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    puts "PLACE FAIL: [$inst getName] is not placed"
    exit 1
  }
}

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format summary > $report_dir/placed_worst_summary.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $report_dir/placed_worst_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_electrical.rpt
puts [format "PLACE WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/placed.odb
write_def $layout_dir/placed.def
write_verilog $layout_dir/placed.v
