# ----------------------------------------------------------------
# clock_report.tcl  Clock arrivals, skew and early macro clocks
# ----------------------------------------------------------------

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set corner     [env_or CLOCK_CORNER slow]
set def_file   [env_or CLOCK_DEF build/ddmc/final.def]
set sdc_file   [env_or CLOCK_SDC constraints/ddmc_func.sdc]
set work_dir   [env_or CLOCK_WORK build/ddmc/clock_report]
set lead_min   [env_or CLOCK_LEAD_MIN [lindex $sram_clock_lead_bounds 0]]
set lead_max   [env_or CLOCK_LEAD_MAX [lindex $sram_clock_lead_bounds 1]]
set rules_file $platform_dir/rcx_patterns.rules

# Port registers are judged against the mean arrival, with macros in
# the block, within 3 % of the period or 500 ps, whichever is larger.
set port_share 0.03
set port_floor 0.5

foreach file [list $def_file $sdc_file $rules_file] {
  if {![file exists $file]} {
    check_fail "$file is missing"
  }
}
file mkdir $work_dir

# ----------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------
switch $corner {
  slow    { set corner_libs $slow_libs }
  typ     { set corner_libs $typ_libs }
  fast    { set corner_libs $fast_libs }
  default { check_fail "corner $corner is not slow, typ or fast" }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
set spef_file $work_dir/ddmc_$corner.spef
write_spef $spef_file
read_spef $spef_file

# ----------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    check_fail "[get_full_name $pin] has no clock arrival"
  }
  return $arrival
}

proc summary {values} {
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $sorted {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $sorted]}] [lindex $sorted end]]
}

puts [format "CLOCK corner %s, parasitics extracted with %s" $corner [file tail $rules_file]]
puts [format "%-9s %-6s %9s %9s %9s %9s %9s" clock corner registers min_ns mean_ns max_ns skew_ns]

foreach clock_name {clk_core clk_dl} {
  set clock [get_clocks $clock_name]
  if {$clock eq ""} {
    check_fail "clock $clock_name is not defined in $sdc_file"
  }
  set period($clock_name) [get_property $clock period]
  set values {}
  foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $inst] name] eq $sram_master} {
      continue
    }
    set arrival [pin_arrival $pin]
    set arrival_of($clock_name,[get_full_name $inst]) $arrival
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    check_fail "clock $clock_name reaches no register"
  }
  lassign [summary $values] low mean($clock_name) high
  puts [format "%-9s %-6s %9d %9.3f %9.3f %9.3f %9.3f" $clock_name $corner [llength $values] \
    $low $mean($clock_name) $high [expr {$high - $low}]]
}

# ----------------------------------------------------------------
# Early macro clocks
# ----------------------------------------------------------------
# A lead is the mean arrival at the lane's registers less the arrival
# at the macro's clock pin.
foreach key [array names arrival_of clk_core,*] {
  set name [string range $key [string length clk_core,] end]
  if {[regexp $lane_name_pattern $name -> lane]} {
    lappend lane_values($lane) $arrival_of($key)
  }
}

# Where the lead is planned as the read path sees it, each macro gets
# the lead against its earliest capture register, derates included,
# and the read path's setup slack, and that lead is the one judged.
if {$sram_clock_lead_capture} {
  source $check_dir/../flow/macro_lead.tcl
  set lead_corner_options {}
  foreach db_inst [[ord::get_db_block] getInsts] {
    if {[[$db_inst getMaster] getName] eq $sram_master} {
      set db_macro([string map {\\ ""} [$db_inst getName]]) $db_inst
    }
  }
}

puts ""
puts [format "%-42s %-6s %9s %9s %9s %s" macro pin macro_ns lane_ns lead_ns verdict]
set macro_count 0
set lead_misses 0
foreach inst [get_cells -hierarchical *] {
  if {[get_property [get_lib_cells -of_objects $inst] name] ne $sram_master} {
    continue
  }
  set name [get_full_name $inst]
  if {![regexp $sram_name_pattern $name -> lane half] || ![info exists lane_values($lane)]} {
    check_fail "macro $name has no lane registers to compare with"
  }
  incr macro_count
  lassign [summary $lane_values($lane)] low lane_mean high
  foreach pin_name {A_CLK B_CLK} {
    set arrival [pin_arrival [get_pins $name/$pin_name]]
    set lead [expr {$lane_mean - $arrival}]
    set verdict ok
    if {!$sram_clock_lead_capture && ($lead < $lead_min || $lead > $lead_max)} {
      set verdict "outside $lead_min to $lead_max"
      incr lead_misses
    }
    puts [format "%-42s %-6s %9.3f %9.3f %9.3f %s" $name $pin_name $arrival $lane_mean $lead $verdict]
  }
  if {$sram_clock_lead_capture} {
    set inst_db $db_macro($name)
    set capture [capture_lead $inst_db]
    # The window holds at the slow corner; the other corners report
    set verdict [expr {$corner eq "slow" ? "ok" : "reported"}]
    if {$corner eq "slow" && ($capture < $lead_min || $capture > $lead_max)} {
      set verdict "outside $lead_min to $lead_max"
      incr lead_misses
    }
    puts [format "%-42s %-6s %9s %9s %9.3f %s (read path setup slack %.3f ns)" $name capture - - $capture \
      $verdict [read_slack $inst_db]]
  }
}
if {$macro_count == 0} {
  check_fail "no $sram_master in the layout"
}

# ----------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------
# Ports under case analysis and the asynchronous resets start no
# port path in this mode.
set quiet_ports {clk_core clk_dl rst_core_n rst_dl_n scan_en test_mode}

proc port_registers {direction clock_name quiet_ports} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" *] {
    if {[get_full_name $port] ni $quiet_ports} {
      lappend ports $port
    }
  }
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -to [get_clocks $clock_name] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -from [get_clocks $clock_name] -to $ports -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set registers {}
  foreach end $ends {
    if {$direction eq "input"} {
      set pin [get_property $end endpoint]
    } else {
      set pin [get_property $end startpoint]
    }
    set inst [get_cells -quiet -of_objects $pin]
    if {$inst ne ""} {
      lappend registers [get_full_name $inst]
    }
  }
  return [lsort -unique $registers]
}

puts ""
puts [format "%-9s %-6s %-9s %9s %9s %9s %9s" clock corner side registers bound_ns worst_ns over]
foreach clock_name {clk_core clk_dl} {
  set bound [expr {max($port_share * $period($clock_name), $port_floor)}]
  foreach direction {input output} {
    set worst 0.0
    set worst_name ""
    set over 0
    set count 0
    foreach name [port_registers $direction $clock_name $quiet_ports] {
      if {![info exists arrival_of($clock_name,$name)]} {
        continue
      }
      incr count
      set offset [expr {$arrival_of($clock_name,$name) - $mean($clock_name)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
      if {abs($offset) > $bound} {
        incr over
      }
    }
    puts [format "%-9s %-6s %-9s %9d %9.3f %9.3f %9d  %s" $clock_name $corner $direction $count $bound \
      $worst $over $worst_name]
  }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------
# The planned lead is held at the slow corner only; at the fast corner
# it is reported.
if {$corner eq "slow" && $lead_misses > 0} {
  check_fail "$lead_misses macro clock pins lead their lane registers by less than $lead_min or more than $lead_max ns"
}
puts "CHECK PASS: clock report at the $corner corner"
