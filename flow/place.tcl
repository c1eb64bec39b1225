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
# Cells planned with their pins
# ----------------------------------------------------------------
# The listed cells (a reset synchronizer with its test bypass) stand
# side by side in the row next to their port's pin, locked there through
# global placement, so that the port's asynchronous segment is a few
# microns long and the synchronized net carries the distance to the tree.
# Legalization moved the downlink's synchronizer 200 um from its pin, so
# they go back to their places at the end of the stage (below).
proc place_beside_pin {port prefix} {
  global tie_high_master tie_low_master
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    puts "PLACE FAIL: no port $port to place $prefix beside"
    exit 1
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] != 0} {
      continue
    }
    if {[[$inst getMaster] getName] in [list $tie_high_master $tie_low_master]} {
      continue
    }
    lappend cells $inst
    incr width [[$inst getMaster] getWidth]
  }
  if {[llength $cells] == 0} {
    puts "PLACE FAIL: no cells of $prefix to place beside $port"
    exit 1
  }
  # The row nearest the pin that has room for the cells at the pin's x,
  # one row in from the core's edge
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x - $width || [$box xMax] < $pin_x + $width} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    lappend best [list $distance $row]
  }
  if {[llength $best] < 2} {
    puts "PLACE FAIL: no row beside port $port with room for $prefix"
    exit 1
  }
  set row  [lindex [lsort -integer -index 0 $best] 1 1]
  set box  [$row getBBox]
  set site [[$row getSite] getWidth]
  # The nearest free stretch of the row: a hard blockage (such as the
  # clock trunk's channel between macro columns) may lie over the pin.
  set blocked {}
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$area yMin] < [$box yMax] && [$area yMax] > [$box yMin]} {
      lappend blocked [list [$area xMin] [$area xMax]]
    }
  }
  set start [expr {[$box xMin] + (($pin_x - $width / 2 - [$box xMin]) / $site) * $site}]
  set x ""
  for {set step 0} {$step < 2000 && $x eq ""} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $blocked {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set free 0
        }
      }
      if {$free} {
        set x $candidate
        break
      }
    }
  }
  if {$x eq ""} {
    puts "PLACE FAIL: no free stretch of row [$row getName] for $prefix beside port $port"
    exit 1
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    set ::pin_cell_place([$inst getName]) [list $x [$box yMin] [$row getOrient]]
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "PLACE %d cells of %s beside port %s (x %.2f um), row %s from x %.2f um" [llength $cells] $prefix \
    $port [expr {$pin_x / double($dbu)}] [$row getName] [expr {($x - $width) / double($dbu)}]]
  return $cells
}

set pin_cells {}
foreach {port prefix} $port_segment_cells {
  lappend pin_cells {*}[place_beside_pin $port $prefix]
}

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------
if {[llength $signal_tree_roots]} {
  set signal_tree_step collapse
  source $flow_dir/signal_trees.tcl
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
foreach inst $pin_cells {
  $inst setPlacementStatus PLACED
}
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

# The cells placed beside their pins go back to their planned places,
# locked, and legalization moves the cells that now overlap them. Those
# under a region join its group, or the tree builder's legalization
# moves them out again.
if {[llength $pin_cells]} {
  foreach inst $pin_cells {
    lassign $pin_cell_place([$inst getName]) x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
  }
  if {$port_segment_region} {
    source $flow_dir/port_segment.tcl
  }
  detailed_placement
  foreach inst $pin_cells {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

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
