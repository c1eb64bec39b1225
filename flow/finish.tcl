# ----------------------------------------------------------------
# finish.tcl  Final checks and the finished database
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

proc finish_fail {message} {
  puts "FINISH FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------
set library_corners {slow fast}
source $flow_dir/libraries.tcl
read_db $layout_dir/routed.odb
set ::clock_tree_built 1
source $flow_dir/read_constraints.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------
# Routing places the fill, so here it is only counted. Decap cells are
# never used as fill, because they break the kit's Metal1 spacing.
set filler_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $filler_masters} {
    incr filler_count
  } elseif {[string match *decap* $master]} {
    finish_fail "decap cell [$inst getName] is in the layout"
  }
}
if {$filler_count == 0} {
  filler_placement $filler_masters
}
global_connect

# ----------------------------------------------------------------
# Names
# ----------------------------------------------------------------
# A net that shares its name with an instance stops netlist readers
# that keep both in one table, so such a net gets a suffix.
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net ne "NULL" && [$net getBTerms] eq ""} {
    puts "FINISH net [$net getName] renamed, as an instance has its name"
    $net rename "[$net getName]_net"
  }
}

# ----------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------
if {[catch {check_placement -verbose} message]} {
  finish_fail "illegal placement: $message"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    finish_fail "[$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      finish_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    finish_fail "supply $net is not connected: $message"
  }
}

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------
set route_report $report_dir/route_drc.rpt
if {![file exists $route_report]} {
  finish_fail "the router's marker report $route_report is missing"
}
if {[file size $route_report] != 0} {
  finish_fail "the router left markers in $route_report"
}

set antenna_count [check_antennas -report_file $report_dir/final_antenna.rpt]
if {$antenna_count != 0} {
  finish_fail "$antenna_count antenna violations"
}

set wiring_faults [check_wiring]
if {$wiring_faults != 0} {
  finish_fail "$wiring_faults wiring faults"
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_masters $layout_dir/final.v

# ----------------------------------------------------------------
# Timing
# ----------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format summary > $report_dir/final_worst_summary.rpt
report_checks -path_delay min -group_path_count 5 -format summary > $report_dir/final_worst_hold_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
