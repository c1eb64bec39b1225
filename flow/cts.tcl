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

# Tree buffers reached only round a macro move to a net of their level
# on their own side
if {$clock_macro_reparent_level > 0} {
  source $flow_dir/macro_detour.tcl
  set level_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[regexp {^clknet_([0-9]+)_[0-9]+_} [$net getName] -> level] && $level >= $clock_macro_reparent_level} {
      dict lappend level_nets $level $net
    }
  }
  set reparented 0
  foreach level [lsort -integer [dict keys $level_nets]] {
    incr reparented [reparent_across_macros [dict get $level_nets $level] $cts_cluster_size]
  }
  puts "CTS $reparented clock tree buffers moved to a net on their own side of a macro"
}
if {$signal_tree_macro_reparent} {
  source $flow_dir/macro_detour.tcl
  set level_nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    # Repeaters and trunk buffers sit between levels and keep their loads
    if {[regexp {^(.*)_tree([0-9]+)_net} [$net getName] -> prefix level] && [regexp "^${prefix}_tree${level}\[0-9\]+\$" $driver]} {
      dict lappend level_nets "$prefix $level" $net
    }
  }
  set reparented 0
  foreach key [lsort [dict keys $level_nets]] {
    incr reparented [reparent_across_macros [dict get $level_nets $key] $signal_tree_fanout]
  }
  puts "CTS $reparented reset and scan enable tree buffers moved to a net on their own side of a macro"
}

# Second root buffer for a top net's far loads on the side of its feed,
# in parallel with the first, so that no path gains a stage
foreach root $signal_tree_split_roots {
  source $flow_dir/macro_detour.tcl
  set block [ord::get_db_block]
  set prefix [string map {/ _ . _ [ _ ] _} $root]
  set level_nets [dict create]
  foreach net [$block getNets] {
    if {![regexp "^${prefix}_tree(\[0-9\]+)_net" [$net getName] -> level]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp "^${prefix}_tree${level}\[0-9\]+\$" [[$iterm getInst] getName]]} {
        dict lappend level_nets $level [list $net [$iterm getInst]]
      }
    }
  }
  set top_level [lindex [lsort -integer [dict keys $level_nets]] end]
  if {$top_level eq "" || [llength [dict get $level_nets $top_level]] != 1} {
    puts "CTS FAIL: no single top net in the $root tree"
    exit 1
  }
  lassign [lindex [dict get $level_nets $top_level] 0] top_net root_buffer

  set feed [[$root_buffer findITerm A] getNet]
  set feed_driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed_driver [$iterm getInst]
    }
  }
  if {$feed_driver eq ""} {
    puts "CTS $root: root buffer [$root_buffer getName] is fed from a port, left whole"
    continue
  }

  # Far loads lie beyond the distance from the root buffer, on the side
  # of its feed. The second root buffer stands beside the far load that
  # is nearest the feed's driver.
  lassign [detour_center $root_buffer] root_x root_y
  lassign [detour_center $feed_driver] feed_x feed_y
  set far_loads {}
  set load_count 0
  set nearest ""
  foreach iterm [$top_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr load_count
    lassign [detour_center [$iterm getInst]] x y
    set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set toward_feed [expr {($x - $root_x) * ($feed_x - $root_x) + ($y - $root_y) * ($feed_y - $root_y)}]
    if {$distance <= $signal_tree_split_distance || $toward_feed <= 0} {
      continue
    }
    lappend far_loads $iterm
    set feed_distance [expr {abs($x - $feed_x) + abs($y - $feed_y)}]
    if {$nearest eq "" || $feed_distance < [lindex $nearest 0]} {
      set nearest [list $feed_distance $iterm $x $y]
    }
  }
  if {[llength $far_loads] == 0 || [llength $far_loads] == $load_count} {
    puts "CTS $root: [llength $far_loads] of $load_count loads of [$top_net getName] far on the feed's side, left whole"
    continue
  }
  lassign $nearest - nearest_load x y

  # Held tree cells and nets are let go for the change only
  set held [list $top_net $feed]
  set load_pins {}
  foreach iterm $far_loads {
    lappend held [$iterm getInst]
    lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  set buffer [insert_buffer -buffer_cell [[$root_buffer getMaster] getName] -load_pins $load_pins \
    -location [list $x $y] -buffer_name ${prefix}_tree$top_level -net_name ${prefix}_tree${top_level}_net]
  if {[catch {$buffer getName} buffer_name]} {
    set buffer_name [get_full_name $buffer]
  }
  set second [$block findInst $buffer_name]
  set second_input [$second findITerm A]
  $second_input disconnect
  $second_input connect $feed
  lappend held $second [[$second findITerm X] getNet]
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts [format "CTS %s: %s beside %s takes %d of the %d loads of %s, fed from %s" $root $buffer_name \
    [[$nearest_load getInst] getName] [llength $far_loads] $load_count [$top_net getName] [$feed getName]]
}

# Port budgets count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------
# Each macro's two clock pins get a driver of their own below the pins,
# fed from a tree net a few levels above the lane's leaf nets.
# Feed and driver, a buffer or a delay cell, are chosen together, so that
# the pins lead the lane registers by the planned amount at the slow
# corner. A whole tree level alone is too coarse a step.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_flop_map]

proc clock_arrival {inst pin} {
  set sta_pin [sta::find_pin "[$inst getName]/$pin"]
  return [expr {1e9 * [sta::Pin_arrival $sta_pin rise max]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && [regexp $lane_name_pattern [$inst getName] -> lane]} {
    lappend lane_registers($lane) $inst
  }
}

source $flow_dir/macro_lead.tcl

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
  set name [$inst getName]

  # The tree builder may hang the two clock pins on different leaves
  set net [[$inst findITerm A_CLK] getNet]
  set b_clock [$inst findITerm B_CLK]
  if {[$b_clock getNet] ne $net} {
    $b_clock disconnect
    $b_clock connect $net
  }

  # Feeds: the macro's tree net and the nets above it
  set feeds {}
  for {set level 0} {$level <= $sram_clock_feed_levels && $net ne "NULL"} {incr level} {
    lappend feeds $net
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set pin_box [[$inst findITerm A_CLK] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$inst getOrient] eq "R0"} {
    set y [expr {[$pin_box yMin] / double($dbu) - $macro_pin_keepout - $row_height}]
  } else {
    set y [expr {[$pin_box yMax] / double($dbu) + $macro_pin_keepout}]
  }
  set driver [insert_buffer -buffer_cell [lindex $sram_clock_drivers 0] -load_pins [list $name/A_CLK $name/B_CLK] \
    -location [list $x $y] -buffer_name clkbuf_sram -net_name clknet_sram]
  if {[catch {$driver getName} driver_name]} {
    set driver_name [get_full_name $driver]
  }
  set driver [$block findInst $driver_name]
  set driver_input [$driver findITerm A]

  set best ""
  foreach feed $feeds {
    if {[$driver_input getNet] ne $feed} {
      if {[net_load_count $feed] >= $cts_cluster_size} {
        continue
      }
      $driver_input disconnect
      $driver_input connect $feed
    }
    # A root net's load moves every register's clock, so a driver hangs
    # there only through a chain, whose first repeater is a small load.
    set chain [build_feed_chain $driver $feed]
    if {$sram_clock_feed_exclude ne "" && [regexp $sram_clock_feed_exclude [$feed getName]] && [llength $chain] == 0} {
      continue
    }
    set chain_cells [expr {[llength $chain] ? $sram_clock_chain_cells : [list ""]}]
    foreach chain_cell $chain_cells {
      foreach repeater $chain {
        replace_cell $repeater $chain_cell
      }
      estimate_parasitics -placement
      set feed_best ""
      foreach master $sram_clock_drivers {
        replace_cell $driver_name $master
        if {$sram_clock_lead_capture} {
          set lead [capture_lead $inst]
          set distance [lead_cost $inst]
        } else {
          set lead [expr {$register_arrival - [clock_arrival $inst A_CLK]}]
          set distance [expr {abs($lead - $sram_clock_lead)}]
        }
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $feed $master $lead $chain_cell]
        }
        if {$feed_best eq "" || $distance < [lindex $feed_best 0]} {
          set feed_best [list $distance $master $lead]
        }
      }
      puts [format "CTS %s on %s through %d repeaters %s: best %s, lead %.3f ns, cost %.3f" $name [$feed getName] \
        [llength $chain] $chain_cell [lindex $feed_best 1] [lindex $feed_best 2] [lindex $feed_best 0]]
    }
    remove_feed_chain $driver $feed $chain
    set driver_input [$driver findITerm A]
  }
  lassign $best distance feed master lead chain_cell
  if {[$driver_input getNet] ne $feed} {
    $driver_input disconnect
    $driver_input connect $feed
  }
  set chain [build_feed_chain $driver $feed]
  foreach repeater $chain {
    replace_cell $repeater $chain_cell
  }
  replace_cell $driver_name $master
  estimate_parasitics -placement
  set lead [expr {$register_arrival - [clock_arrival $inst A_CLK]}]
  if {$sram_clock_lead_capture} {
    puts [format "CTS %s leads its read data registers by %.3f ns (lane mean %.3f ns, read slack %.3f ns) behind %s (%s) on %s%s" \
      $name [capture_lead $inst] $lead [read_slack $inst] $driver_name $master [$feed getName] \
      [expr {[llength $chain] ? " through [llength $chain] repeaters ($chain_cell)" : ""}]]
  } else {
    puts [format "CTS %s leads its lane registers by %.3f ns behind %s (%s) on %s" \
      $name $lead $driver_name $master [$feed getName]]
  }
}

# Clock nets above the leaves keep their neighbours further away from
# here on, against coupling noise on the tree, the macro clock feeds
# with their new loads among them.
if {$clock_net_spacing ne ""} {
  create_ndr -name clock_space -spacing $clock_net_spacing {*}[expr {$clock_net_width eq "" ? {} : [list -width $clock_net_width]}]
  if {$clock_long_rule ne ""} {
    create_ndr -name clock_wide {*}$clock_long_rule
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ruled 0
  set wide 0
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $clock_net_pattern [$net getName]]} {
      continue
    }
    set rule clock_space
    if {$clock_long_rule ne ""} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      if {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu) > $clock_long_span} {
        set rule clock_wide
        incr wide
      }
    }
    assign_ndr -ndr $rule -net [$net getName]
    incr ruled
  }
  puts "CTS $wide of them wider than $clock_long_span um get $clock_long_rule"
  puts "CTS $ruled clock nets above the leaves get spacing $clock_net_spacing width [expr {$clock_net_width eq "" ? "*1" : $clock_net_width}]"
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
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
