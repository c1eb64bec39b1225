# ----------------------------------------------------------------
# eco.tcl  Late change as a timing ECO on the routed layout
# ----------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
set base_dir   $::env(LAYOUT_DIR)
set layout_dir $::env(ECO_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------
# Late change targets and caps
# ----------------------------------------------------------------
# The constraints take both values from the environment.
set ::env(HOLD_UNCERTAINTY_NS) 0.06
set ::env(MAX_TRANSITION_NS)   0.9
set change_cap_pct             3.0
set move_cap_um                5.0
# Repair times this session's extraction, which reads the nominal
# rules. The margins cover the sign-off's corner wires, whose slow
# corner runs about a tenth over nominal on long nets.
set eco_hold_margin            0.05
set eco_slew_margin            $eco_transition_margin
set eco_crowding_rounds        4

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------
set library_corners {slow fast}
source $flow_dir/libraries.tcl
read_db $base_dir/final.odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Shift mode has its own hold paths between the two clocks, so both
# modes are loaded for the repair.
proc read_mode {mode sdc} {
  sta::redirect_string_begin
  read_sdc -mode $mode $sdc
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  # Notes on modes and scenes being set up are expected here: the first
  # named mode takes over the unnamed one and its two corners.
  regsub -all -line {^\[WARNING STA-(3451|3373|1556)\].*$} $messages {} messages
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    eco_fail "$sdc does not read cleanly in mode $mode"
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

# ----------------------------------------------------------------
# Base state
# ----------------------------------------------------------------
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set base_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    continue
  }
  incr base_count
  set base_master([$inst getName]) $master
  set base_location([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set base_pins([$net getName]) [net_pins $net]
  }
}

# ----------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "ECO before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators > $report_dir/eco_before_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format summary > $report_dir/eco_before_hold_summary.rpt

# ----------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------
# Repair places a resized cell in the nearest free room, which can be
# rows away. Each one goes back to its base place first, so that only
# legalization moves it. Unchanged cells are locked, so only new and
# resized cells move.
proc legalize_changed {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::base_master($name)] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {$::base_master($name) eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lassign $::base_location($name) x0 y0 orient0
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Ports held constant by case analysis (scan_en) leave their nets
# without a transition for repair. Those listed are freed for it.
proc repair_transition {} {
  foreach port $::repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $::eco_slew_margin
  foreach port $::repair_free_ports {
    set_case_analysis 0 [get_ports $port]
  }
}

proc resized_beyond {cap_um} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::base_master($name)] || $::base_master($name) eq [[$inst getMaster] getName]} {
      continue
    }
    lassign $::base_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    if {hypot($x1 - $x0, $y1 - $y0) / double($::dbu) > $cap_um} {
      lappend found $inst
    }
  }
  return $found
}

# The macro clock leads are judged on the sign-off's kind of extraction
# (OpenRCX, through flow/rcx_extract.tcl), which the clock report reads
# too: the layout tool's own extraction read the leads of run r19 up to
# 0.06 ns off it, either way, and one lead that it read inside the window
# stood outside it at the clock report. The routed DEF of the moment is
# extracted, and its SPEF read in place of the tool's parasitics.
set lead_extraction_count 0
proc lead_extraction {} {
  global layout_dir flow_dir
  incr ::lead_extraction_count
  set work $layout_dir/lead_extraction
  file mkdir $work
  set def_file  $work/lead_$::lead_extraction_count.def
  set spef_file $work/lead_$::lead_extraction_count.spef
  write_def $def_file
  if {[catch {exec env RCX_DEF=$def_file RCX_SPEF=$spef_file openroad -no_splash -exit $flow_dir/rcx_extract.tcl \
                > $work/lead_$::lead_extraction_count.log 2>@1} message] || ![file exists $spef_file]} {
    eco_fail "the extraction of $def_file failed: $message (log $work/lead_$::lead_extraction_count.log)"
  }
  read_spef $spef_file
  file delete $def_file $spef_file
  puts "ECO macro clock leads read on the extraction of $def_file"
}

remove_fillers
global_route -start_incremental
# Macro clock drivers whose lead left the window on the routed wires
# get the size that brings it back nearest the planned lead, ahead of
# the repairs.
if {$eco_macro_lead_window ne ""} {
  source $flow_dir/macro_lead.tcl
  # The closing ECO reads the sign-off's kind of extraction, so the
  # macro clock feeds' transition is judged against its own limit here.
  set sram_clock_slew_limit $eco_lead_slew_limit
  lead_extraction
  lassign $eco_macro_lead_window lead_low lead_high
  set trimmed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set lead [capture_lead $inst]
    if {$lead >= $lead_low && $lead <= $lead_high && [read_slack $inst] >= $sram_read_margin
        && [slew_cost $inst] == 0} {
      continue
    }
    set driver ""
    foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set best [list [lead_cost $inst] [[$driver getMaster] getName]]
    foreach master $sram_clock_drivers {
      replace_cell [$driver getName] $master
      set distance [lead_cost $inst]
      if {$distance < [lindex $best 0]} {
        set best [list $distance $master]
      }
    }
    replace_cell [$driver getName] [lindex $best 1]
    puts [format "ECO %s lead %.3f ns, driver %s now %s: lead %.3f ns" [$inst getName] $lead [$driver getName] \
      [lindex $best 1] [capture_lead $inst]]
    incr trimmed
  }
  # The repairs time the tool's own extraction, as before the trim.
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
repair_transition
if {$eco_setup_margin ne ""} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
legalize_changed


# A driver that grew where its row has no room beside it would move
# past the cap. It gets its base size back and is held, so that the
# next repair buffers its net instead. A repair can crowd other rows,
# so this goes on until no resized cell is past the cap.
set db [ord::get_db]
set held {}
for {set round 1} {$round <= $eco_crowding_rounds} {incr round} {
  set crowded [resized_beyond $move_cap_um]
  if {[llength $crowded] == 0} {
    break
  }
  foreach inst $crowded {
    set name [$inst getName]
    puts "ECO $name has no room within $move_cap_um um at its new size, restored"
    $inst swapMaster [$db findMaster $base_master($name)]
    lassign $base_location($name) x0 y0 orient0
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
    set_dont_touch $inst
    lappend held $inst
  }
  repair_transition
  repair_timing -hold -hold_margin $eco_hold_margin
  legalize_changed
}
foreach inst $held {
  unset_dont_touch $inst
}

# A cell that a repair sized back to its base size keeps the place that
# legalization gave it, which can lie past the cap. It goes back to its
# base place, and new and resized cells make room. Cells that this moves
# past the cap are treated again, until none is left.
proc base_size_beyond {cap_um} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![info exists ::base_master($name)] || $::base_master($name) ne [[$inst getMaster] getName]} {
      continue
    }
    lassign $::base_location($name) x0 y0
    lassign [$inst getLocation] x1 y1
    if {hypot($x1 - $x0, $y1 - $y0) / double($::dbu) > $cap_um} {
      lappend found $inst
    }
  }
  return $found
}

for {set round 1} {$round <= $eco_crowding_rounds} {incr round} {
  set strays  [base_size_beyond $move_cap_um]
  set crowded [resized_beyond $move_cap_um]
  if {[llength $strays] == 0 && [llength $crowded] == 0} {
    break
  }
  foreach inst [concat $strays $crowded] {
    set name [$inst getName]
    puts "ECO $name lies past the cap, put back at its base size and place"
    # A cell that repair moved but did not resize keeps its master: the
    # trees' cells that repair may not change (dont_touch) are among them.
    if {[[$inst getMaster] getName] ne $base_master($name)} {
      $inst swapMaster [$db findMaster $base_master($name)]
    }
    lassign $base_location($name) x0 y0 orient0
    $inst setOrient $orient0
    $inst setLocation $x0 $y0
  }
  if {[llength $crowded]} {
    foreach inst $crowded {
      set_dont_touch $inst
    }
    repair_transition
    repair_timing -hold -hold_margin $eco_hold_margin
    foreach inst $crowded {
      unset_dont_touch $inst
    }
  }
  legalize_changed
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------
set added_count   0
set resized_count 0
set moved_count   0
set largest_move  0.0
set largest_name  ""
set moved_lines   {}
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_master($name)]} {
    incr added_count
    lappend changed_insts $inst
    continue
  }
  set changed 0
  if {$base_master($name) ne [[$inst getMaster] getName]} {
    incr resized_count
    set changed 1
  }
  lassign $base_location($name) x0 y0 orient0
  lassign [$inst getLocation] x1 y1
  if {$x0 != $x1 || $y0 != $y1 || $orient0 ne [$inst getOrient]} {
    incr moved_count
    set changed 1
    set move [expr {hypot($x1 - $x0, $y1 - $y0) / double($dbu)}]
    lappend moved_lines [format "  %-26s %13.2f" $name $move]
    if {$move > $largest_move} {
      set largest_move $move
      set largest_name $name
    }
  }
  if {$changed} {
    lappend changed_insts $inst
  }
}
set removed_count [expr {$base_count - ([llength [$block getInsts]] - $added_count)}]

# A net is rerouted where a pin joined or left it, or a cell on it
# moved or changed size.
set touched {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists base_pins($name)] || $base_pins($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
set rerouted_count 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted_count
  }
}
puts "ECO nets rerouted: $rerouted_count of [dict size $touched] touched"

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer

# Rerouted nets can break the antenna ratios again, so diodes are
# added once and the changed nets routed again.
set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
if {$antenna_count != 0} {
  puts "ECO $antenna_count antenna violations after the first route, repairing"
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  set antenna_count [check_antennas -report_file $report_dir/eco_antenna.rpt]
}
if {$antenna_count != 0} {
  eco_fail "$antenna_count antenna violations on the detailed routes"
}
if {[file size $report_dir/eco_route_drc.rpt] != 0} {
  eco_fail "the router left markers in $report_dir/eco_route_drc.rpt"
}

# ----------------------------------------------------------------
# Macro clock leads on the routed wires
# ----------------------------------------------------------------
# The global routes misjudge a long feed wire by up to 0.2 ns, so a lead
# still outside the window on the extracted wires gets the feed and
# driver whose estimate, shifted by the macro's own error between the
# estimate and the extraction, comes nearest the planned lead. The
# changed nets are routed again and the leads extracted anew.
proc lead_outliers {} {
  global sram_master sram_clock_lead_bounds sram_read_margin
  lassign $sram_clock_lead_bounds low high
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set lead [capture_lead $inst]
      if {$lead < $low || $lead > $high || [read_slack $inst] < $sram_read_margin || [slew_cost $inst] > 0} {
        lappend found [list $inst $lead [lead_slew $inst]]
      }
    }
  }
  return $found
}

# Cost of a choice on the global routes' estimate: the lead and its
# transition shifted by the macro's own error between the estimate and
# the extraction, and a missed read margin
proc round_cost {inst error slew_error} {
  global sram_read_margin sram_clock_slew_limit sram_clock_lead
  estimate_parasitics -global_routing
  set predicted [expr {[capture_lead $inst] + $error}]
  set cost [expr {abs($predicted - $sram_clock_lead)}]
  if {[read_slack $inst] < $sram_read_margin} {
    set cost [expr {$cost + 10.0}]
  }
  if {$sram_clock_slew_limit > 0} {
    set predicted_slew [expr {[lead_slew $inst] + $slew_error}]
    if {$predicted_slew > $sram_clock_slew_limit} {
      set cost [expr {$cost + 10.0 + $predicted_slew - $sram_clock_slew_limit}]
    }
  }
  return [list $cost $predicted]
}

if {$eco_macro_lead_window ne ""} {
  for {set round 1} {$round <= $eco_lead_rounds} {incr round} {
    lead_extraction
    set outliers [lead_outliers]
    puts "ECO lead round $round: [llength $outliers] macro clock leads outside the window"
    if {[llength $outliers] == 0} {
      break
    }
    estimate_parasitics -global_routing
    set touched_nets {}
    foreach entry $outliers {
      lassign $entry inst extracted extracted_slew
      set driver [macro_clock_driver $inst]
      set driver_input [$driver findITerm A]
      set error [expr {$extracted - [capture_lead $inst]}]
      set slew_error [expr {$extracted_slew - [lead_slew $inst]}]
      set best ""
      set current_feed [$driver_input getNet]
      set feeds [expr {$eco_lead_feed_moves ? [macro_feeds $inst $current_feed] : [list $current_feed]}]
      foreach feed $feeds {
        if {[$driver_input getNet] ne $feed} {
          if {[net_load_count $feed] >= $cts_cluster_size} {
            continue
          }
          $driver_input disconnect
          $driver_input connect $feed
          global_route -start_incremental
          global_route -end_incremental
        }
        foreach master $sram_clock_drivers {
          replace_cell [$driver getName] $master
          lassign [round_cost $inst $error $slew_error] cost predicted
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $feed $master $predicted]
          }
        }
      }
      lassign $best cost feed master predicted
      if {[$driver_input getNet] ne $feed} {
        $driver_input disconnect
        $driver_input connect $feed
      }
      replace_cell [$driver getName] $master
      puts [format "ECO %s lead %.3f ns on the wires, fed from %s by %s, %.3f ns expected" [$inst getName] \
        $extracted [$feed getName] $master $predicted]
      lappend touched_nets $feed [[$driver findITerm X] getNet]

      # A lead still over the window with the slowest choice of driver
      # gets a delay cell in series between the driver and the macro's
      # clock pins. Only the macro's own clock net is split, so no other
      # lead moves. The cell is kept where it brings the lead nearer.
      if {[llength $eco_lead_series_cells] && $predicted > [lindex $sram_clock_lead_bounds 1]} {
        lassign [$driver getLocation] driver_x driver_y
        set clock_net [[$driver findITerm X] getNet]
        set series [insert_buffer -buffer_cell [lindex $eco_lead_series_cells 0] \
          -load_pins [list "[$inst getName]/A_CLK" "[$inst getName]/B_CLK"] \
          -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
          -buffer_name clkbuf_sram_delay -net_name clknet_sram_delay]
        if {[catch {$series getName} series_name]} {
          set series_name [get_full_name $series]
        }
        set series [$block findInst $series_name]
        global_route -start_incremental
        global_route -end_incremental
        set series_best ""
        foreach cell $eco_lead_series_cells {
          replace_cell $series_name $cell
          foreach master $sram_clock_drivers {
            replace_cell [$driver getName] $master
            lassign [round_cost $inst $error $slew_error] series_cost series_predicted
            if {$series_best eq "" || $series_cost < [lindex $series_best 0]} {
              set series_best [list $series_cost $cell $master $series_predicted]
            }
          }
        }
        lassign $series_best series_cost cell series_master series_predicted
        if {$series_cost < $cost} {
          replace_cell $series_name $cell
          replace_cell [$driver getName] $series_master
          lappend touched_nets $clock_net [[$series findITerm X] getNet]
          puts [format "ECO %s gets %s in series after %s (%s): %.3f ns expected" [$inst getName] $cell \
            [$driver getName] $series_master $series_predicted]
        } else {
          set series_net [[$series findITerm X] getNet]
          foreach iterm [$series_net getITerms] {
            if {[$iterm getInst] ne $series} {
              $iterm disconnect
              $iterm connect $clock_net
            }
          }
          odb::dbInst_destroy $series
          odb::dbNet_destroy $series_net
          replace_cell [$driver getName] $master
          global_route -start_incremental
          global_route -end_incremental
          puts [format "ECO %s: no delay cell in series brings the lead nearer" [$inst getName]]
        }
      }
    }
    lappend touched_nets {*}[remove_dangling_buffers $block]
    # A macro's clock that moved moves the hold checks into the macro, so
    # hold is repaired again, and every net on a new or resized cell is
    # routed again.
    if {$eco_lead_hold_repair} {
      foreach inst [$block getInsts] {
        set round_master([$inst getName]) [[$inst getMaster] getName]
      }
      estimate_parasitics -global_routing
      repair_timing -hold -hold_margin $eco_hold_margin
      set hold_changed 0
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists round_master($name)] && $round_master($name) eq [[$inst getMaster] getName]} {
          continue
        }
        incr hold_changed
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched_nets $net
          }
        }
      }
      array unset round_master
      puts "ECO lead round $round: hold repair added or resized $hold_changed cells"
    }
    legalize_changed
    global_route -start_incremental
    foreach net [lsort -unique $touched_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
      -top_routing_layer $max_routing_layer
  }
  lead_extraction
  set outliers [lead_outliers]
  foreach entry $outliers {
    lassign $entry inst lead
    puts [format "ECO %s lead %.3f ns stays outside the window" [$inst getName] $lead]
  }
}

# ----------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------
filler_placement $filler_masters
global_connect
if {[catch {check_placement -verbose} message]} {
  eco_fail "illegal placement: $message"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    eco_fail "supply $net is not connected: $message"
  }
}
set wiring_faults [check_wiring]
if {$wiring_faults != 0} {
  eco_fail "$wiring_faults wiring faults"
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_masters $layout_dir/final.v

# ----------------------------------------------------------------
# Timing after the change
# ----------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
puts "ECO after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
report_checks -path_delay min -group_path_count 20 -format summary > $report_dir/eco_hold_summary.rpt
report_checks -path_delay max -group_path_count 5 -format summary > $report_dir/eco_setup_summary.rpt

# ----------------------------------------------------------------
# Change report
# ----------------------------------------------------------------
# Antenna diodes of the second route count as added cells too.
set added_count 0
foreach inst [$block getInsts] {
  if {![info exists base_master([$inst getName])] && [[$inst getMaster] getName] ni $filler_masters} {
    incr added_count
  }
}
set change_count [expr {$added_count + $resized_count}]
set change_pct   [expr {100.0 * $change_count / $base_count}]
set report [open $report_dir/eco_changes.rpt w]
foreach line [list \
    [format "%-28s %12s %12s" figure value cap] \
    [format "%-28s %12d" base_instances $base_count] \
    [format "%-28s %12d" cells_added $added_count] \
    [format "%-28s %12d" cells_resized $resized_count] \
    [format "%-28s %12d" cells_removed $removed_count] \
    [format "%-28s %12.2f %12.2f" added_or_resized_pct $change_pct $change_cap_pct] \
    [format "%-28s %12d" cells_moved $moved_count] \
    [format "%-28s %12.2f %12.2f" largest_move_um $largest_move $move_cap_um] \
    [format "%-28s %12s" largest_move_cell $largest_name] \
    [format "%-28s %12d" nets_rerouted $rerouted_count] \
    "moved cells, um" {*}$moved_lines] {
  puts $line
  puts $report $line
}
close $report

if {$removed_count != 0} {
  eco_fail "$removed_count cells of the base layout were removed"
}
if {$change_pct > $change_cap_pct} {
  eco_fail [format "%.2f %% of instances added or resized, over the cap of %.2f %%" $change_pct $change_cap_pct]
}
if {$largest_move > $move_cap_um} {
  eco_fail [format "%s moved %.2f um, over the cap of %.2f um" $largest_name $largest_move $move_cap_um]
}
puts "ECO PASS: caps on added, resized and moved cells met"
