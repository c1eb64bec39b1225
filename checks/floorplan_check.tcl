# ----------------------------------------------------------------
# floorplan_check.tcl  Placed layout against the floorplan and scan plan
# ----------------------------------------------------------------

source $::env(CHECK_SETTINGS)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc report {ok name text} {
  global failures
  if {$ok} {
    puts "CHECK PASS $name: $text"
  } else {
    puts "CHECK FAIL $name: $text"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]

# ----------------------------------------------------------------
# Utilization counting macros
# ----------------------------------------------------------------
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set used_area [expr {$used_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used_area / $core_area}]
report [expr {abs($utilization - $target_utilization) <= $utilization_window}] utilization \
  [format "%.1f %% of the core (target %.0f +/- %.0f)" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_window}]]

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------
set die_ratio  [expr {($die_urx - $die_llx) / ($die_ury - $die_lly)}]
set core_ratio [expr {($core_urx - $core_llx) / ($core_ury - $core_lly)}]
report [expr {abs($die_urx - $die_llx - $die_width) < 0.005 && abs($die_ury - $die_lly - $die_height) < 0.005 &&
        abs($core_llx - $die_llx - $core_margin_x) < 0.005 && abs($core_lly - $die_lly - $core_margin_y) < 0.005 &&
        abs($die_urx - $core_urx - $core_margin_x) < 0.005 && abs($die_ury - $core_ury - $core_margin_y) < 0.005}] \
  frozen_outline [format "die %.2f x %.2f um, core %.2f x %.2f um (frozen die %.2f x %.2f um)" \
    [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] [expr {$core_urx - $core_llx}] \
    [expr {$core_ury - $core_lly}] $die_width $die_height]
report [expr {abs($die_ratio / $outline_ratio - 1) <= 0.01 && abs($core_ratio / $outline_ratio - 1) <= 0.01}] \
  outline [format "die %.3f, core %.3f west-east over north-south" $die_ratio $core_ratio]

# ----------------------------------------------------------------
# Macro rows, orientation and columns
# ----------------------------------------------------------------
set channel_count 0
foreach bterm [$block getBTerms] {
  if {[string match {cor_valid\[*\]} [$bterm getName]]} {
    incr channel_count
  }
}
set column_count [expr {($channel_count + 1) / 2}]
array set expected_orient {1 R0 2 MX 3 R0 4 MX}
set macro_count 0
set macro_faults {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if {![regexp $sram_name_pattern $name -> lane half]} {
    lappend macro_faults "$name has no lane and half"
    continue
  }
  set row [expr {1 + $half + 2 * ($lane >= $column_count)}]
  set column [expr {$lane % $column_count}]
  set box [$inst getBBox]
  lappend row_members($row) $inst
  lappend column_members($column) $inst
  set row_of($inst) $row
  if {[$inst getOrient] ne $expected_orient($row)} {
    lappend macro_faults "$name is [$inst getOrient] in row $row"
  }
}
if {$macro_count != 2 * $channel_count || $channel_count == 0} {
  lappend macro_faults "$macro_count macros for $channel_count channels"
}

# Rows share one y, columns one x, in order north to south and west to east
set previous_y ""
foreach row {1 2 3 4} {
  if {![info exists row_members($row)]} {
    lappend macro_faults "row $row is empty"
    continue
  }
  set ys {}
  foreach inst $row_members($row) {
    lappend ys [[$inst getBBox] yMin]
  }
  set ys [lsort -unique -integer $ys]
  if {[llength $ys] != 1} {
    lappend macro_faults "row $row is not level"
  }
  set row_bottom($row) [um [lindex $ys 0]]
  set row_top($row) [expr {$row_bottom($row) + [um [[[lindex $row_members($row) 0] getMaster] getHeight]]}]
  if {$previous_y ne "" && $row_bottom($row) >= $previous_y} {
    lappend macro_faults "row $row is not south of the row above"
  }
  set previous_y $row_bottom($row)
}
if {[info exists row_top(1)] && abs($row_top(1) - $core_ury) > 0.01} {
  lappend macro_faults "row 1 is not on the north core edge"
}
if {[info exists row_bottom(4)] && abs($row_bottom(4) - $core_lly) > 0.01} {
  lappend macro_faults "row 4 is not on the south core edge"
}
set previous_x ""
for {set column 0} {$column < $column_count} {incr column} {
  if {![info exists column_members($column)]} {
    lappend macro_faults "column $column is empty"
    continue
  }
  set xs {}
  foreach inst $column_members($column) {
    lappend xs [[$inst getBBox] xMin]
  }
  set xs [lsort -unique -integer $xs]
  if {[llength $xs] != 1} {
    lappend macro_faults "column $column is not aligned"
  }
  set column_left($column) [um [lindex $xs 0]]
  set column_right($column) [um [[[lindex $column_members($column) 0] getBBox] xMax]]
  if {$previous_x ne "" && $column_left($column) <= $previous_x} {
    lappend macro_faults "column $column is not east of the column before"
  }
  set previous_x $column_left($column)
}
report [expr {[llength $macro_faults] == 0}] macros \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "$macro_count macros in 4 rows and $column_count columns"}]

# ----------------------------------------------------------------
# Gap between rows 2 and 3
# ----------------------------------------------------------------
if {[info exists row_bottom(2)] && [info exists row_top(3)]} {
  set middle_gap [expr {$row_bottom(2) - $row_top(3)}]
  report [expr {$middle_gap >= $min_middle_row_gap}] middle_gap \
    [format "%.2f um between rows 2 and 3 (at least %.1f)" $middle_gap $min_middle_row_gap]
} else {
  report 0 middle_gap "rows 2 and 3 are not both present"
}

# ----------------------------------------------------------------
# Column gaps free of cells beside the macro rows
# ----------------------------------------------------------------
set gap_boxes {}
foreach row {1 2 3 4} {
  if {![info exists row_members($row)]} {
    continue
  }
  set spans {}
  foreach inst $row_members($row) {
    lappend spans [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]]
  }
  set spans [lsort -real -index 0 $spans]
  for {set index 0} {$index < [llength $spans] - 1} {incr index} {
    set x1 [lindex $spans $index 1]
    set x2 [lindex $spans [expr {$index + 1}] 0]
    # A wide gap keeps only its middle channel free
    if {$column_channel > 0 && $column_channel < $x2 - $x1} {
      set middle [expr {($x1 + $x2) / 2.0}]
      set x1 [expr {$middle - $column_channel / 2.0 + 0.5}]
      set x2 [expr {$middle + $column_channel / 2.0 - 0.5}]
    }
    lappend gap_boxes [list $x1 $row_bottom($row) $x2 $row_top($row)]
  }
}
set gap_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap $gap_boxes {
    lassign $gap x1 y1 x2 y2
    if {[um [$box xMax]] > $x1 && [um [$box xMin]] < $x2 && [um [$box yMax]] > $y1 && [um [$box yMin]] < $y2} {
      lappend gap_cells [$inst getName]
      break
    }
  }
}
report [expr {[llength $gap_cells] == 0}] column_gaps \
  "[llength $gap_cells] cells in [llength $gap_boxes] gap sections [lrange $gap_cells 0 4]"

# ----------------------------------------------------------------
# Port edges and bus order
# ----------------------------------------------------------------
set edge_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend edge_faults "$name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set pin_y($name) $y
  if {abs([um [$box xMin]] - $die_llx) < 0.01} {
    set edge west
  } elseif {abs([um [$box xMax]] - $die_urx) < 0.01} {
    set edge east
  } elseif {abs([um [$box yMin]] - $die_lly) < 0.01} {
    set edge south
  } else {
    set edge north
  }
  switch -glob $name {
    cor_*   {set wanted west}
    win_*   -
    dl_*    {set wanted east}
    default {set wanted south}
  }
  if {$edge ne $wanted} {
    lappend edge_faults "$name on the $edge edge"
  }
}
report [expr {[llength $edge_faults] == 0}] port_edges \
  [expr {[llength $edge_faults] ? [join [lrange $edge_faults 0 9] "; "] : "every port on its edge"}]

proc order_fault {names} {
  global pin_y
  set previous ""
  foreach name $names {
    if {![info exists pin_y($name)]} {
      return "$name is missing"
    }
    if {$previous ne "" && $pin_y($name) >= $pin_y($previous)} {
      return "$name is not south of $previous"
    }
    set previous $name
  }
  return ""
}
set cor_order {}
set win_order {}
for {set lane 0} {$lane < $channel_count} {incr lane} {
  lappend cor_order "cor_valid\[$lane\]"
  lappend win_order "win_valid\[$lane\]"
  for {set bit [expr {32 * $lane + 31}]} {$bit >= 32 * $lane} {incr bit -1} {
    lappend cor_order "cor_data\[$bit\]"
  }
  foreach bus {win_delay win_doppler} {
    for {set bit [expr {24 * $lane + 23}]} {$bit >= 24 * $lane} {incr bit -1} {
      lappend win_order "$bus\[$bit\]"
    }
  }
}
set stream_order [list [lindex $win_order end] dl_valid dl_first dl_last dl_ready]
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend stream_order "dl_data\[$bit\]"
}
foreach {name names} [list cor_order $cor_order win_order $win_order stream_order $stream_order] {
  set fault [order_fault $names]
  report [expr {$fault eq ""}] $name [expr {$fault eq "" ? "[llength $names] pins north to south" : $fault}]
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------
set scan_masters [dict values $scan_flop_map]

# Chain successors behind buffers, inverters and delay cells
proc chain_successors {net} {
  global scan_masters scan_lockup_master
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master in $scan_masters && $pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$master eq $scan_lockup_master && $pin eq "D"} {
        lappend found [list lockup $inst]
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || ([regexp {^sg13g2_and2_} $master] && $pin eq "A")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flop_total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr scan_flop_total
  }
}
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set end ""
  for {set step 0} {$step <= $scan_flop_total + $scan_chain_count} {incr step} {
    set next [chain_successors $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain stops at [$object getName]"
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$end'"
  }
  lappend lengths $length
}
if {[$block findBTerm "scan_in\[$scan_chain_count\]"] ne "NULL"} {
  lappend chain_faults "more than $scan_chain_count scan inputs"
}
set lengths [lsort -integer $lengths]
if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
  lappend chain_faults "lengths $lengths differ by more than 1"
}
set chained [expr [join [concat 0 $lengths] +]]
if {$chained != $scan_flop_total} {
  lappend chain_faults "$chained of $scan_flop_total scan flops on chains"
}
report [expr {[llength $chain_faults] == 0 && [llength $lengths] == $scan_chain_count}] scan_chains \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "$scan_chain_count chains of [lindex $lengths 0] to [lindex $lengths end] flops"}]

# ----------------------------------------------------------------
# Signal layers in the settings
# ----------------------------------------------------------------
set top_layer [$tech findLayer $max_routing_layer]
set limit_layer [$tech findLayer Metal5]
report [expr {$top_layer ne "NULL" && [$top_layer getRoutingLevel] <= [$limit_layer getRoutingLevel]}] \
  routing_layers "signals from $min_routing_layer to $max_routing_layer"

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures rules broken"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
