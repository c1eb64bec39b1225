# ----------------------------------------------------------------
# tree_report.tcl  Depth and insertion delay of the reset and scan trees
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

set def_file      [env_or TREE_DEF build/ddmc/final.def]
set sdc_file      [env_or TREE_SDC constraints/ddmc_shift.sdc]
set work_dir      [env_or TREE_WORK build/ddmc/checks]
set depth_max     [env_or TREE_DEPTH_MAX 8]
set insertion_max [env_or TREE_INSERTION_MAX 3.0]
set roots         [env_or TREE_ROOTS {u_core_reset u_dl_reset scan_en}]
set ports         [env_or TREE_PORTS {u_core_reset rst_core_n u_dl_reset rst_dl_n scan_en scan_en}]
set rules_file    $platform_dir/rcx_patterns.rules

foreach file [list $def_file $sdc_file $rules_file] {
  if {![file exists $file]} {
    check_fail "$file is missing"
  }
}
file mkdir $work_dir

# ----------------------------------------------------------------
# Design at the slow corner in shift mode
# ----------------------------------------------------------------
# Shift mode times scan_en from its port, and both resets from their
# ports through the synchronizers' test bypass.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# scan_en is held at 1 by case analysis in shift mode, which leaves its
# tree without arrivals, so it is timed from its port here.
unset_case_analysis [get_ports scan_en]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
set spef_file $work_dir/tree_report_slow.spef
write_spef $spef_file
read_spef $spef_file

# Every arrival is found before the first query. An input port's arrival
# hangs on its reference clock pin, which a query at the port's own
# level leaves out, and reads as -INF.
sta::find_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Tree walk
# ----------------------------------------------------------------
proc stage_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm X]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [$inst findITerm Y]
  }
  return ""
}

# Sinks and their depth in stages, each sink a list of pin name and depth
proc walk {net depth} {
  global stage_count stage_masters
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [stage_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} {
      incr stage_count
      dict incr stage_masters [[$inst getMaster] getName]
      lappend sinks {*}[walk [$output getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" $depth]
    }
  }
  return $sinks
}

# Root net of a tree: the port's net, or the output net of the root's
# instances that reaches the most loads through buffers and inverters
proc root_net {block root} {
  set port [$block findBTerm $root]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  set best ""
  set best_count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first "$root/" $name] != 0 && [string first "$root." $name] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        set ::stage_count 0
        set ::stage_masters [dict create]
        set count [llength [walk [$iterm getNet] 0]]
        if {$count > $best_count} {
          set best [$iterm getNet]
          set best_count $count
        }
      }
    }
  }
  return $best
}

# Cells from the root driver back to the port, root driver first. A mux
# passes the input that its held select picks in shift mode, which is
# the reset synchronizer's test bypass.
proc port_segment {net tree port} {
  set cells {}
  while {1} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return $cells
      }
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[llength $found]} {
      check_fail "trace of $tree reaches port [join $found], not port $port"
    }
    if {$driver eq ""} {
      check_fail "trace of $tree stops at net [$net getName], which has no driver"
    }
    if {[llength $cells] >= 200} {
      check_fail "trace of $tree passes 200 cells without reaching port $port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
        [string match sg13g2_inv_* $master]} {
      set input A
    } elseif {[string match sg13g2_mux2_* $master]} {
      set select [sta::pin_sim_logic_value [get_pins [$inst getName]/S]]
      if {$select eq "1"} {
        set input A1
      } elseif {$select eq "0"} {
        set input A0
      } else {
        check_fail "trace of $tree reaches mux [$inst getName], whose select is not held in shift mode"
      }
    } else {
      check_fail "trace of $tree reaches [$inst getName], a $master, which it cannot pass"
    }
    lappend cells $inst
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      check_fail "trace of $tree finds [$inst getName]/$input unconnected"
    }
  }
}

proc pin_arrival {name} {
  arrival_of [get_pins $name] $name
}

proc port_arrival {name} {
  arrival_of [sta::get_port_pin [get_ports $name]] "port $name"
}

proc arrival_of {pin name} {
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $fall] ||
      abs($arrival) > 1e6 || abs($fall) > 1e6} {
    check_fail "$name has no arrival"
  }
  return [expr {max($arrival, $fall)}]
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
puts [format "TREE limits: depth at most %d stages, insertion at most %.2f ns (slow corner, shift mode)" \
  $depth_max $insertion_max]
puts [format "%-14s %-24s %7s %7s %7s %9s %-40s" tree root_net loads stages depth insertion_ns worst_sink]
set misses 0
set port_rows {}
foreach root $roots {
  set net [root_net $block $root]
  if {$net eq "" || $net eq "NULL"} {
    check_fail "no net for the tree root $root"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set stage_count 0
  set stage_masters [dict create]
  set sinks [walk $net 0]
  if {[llength $sinks] == 0} {
    check_fail "tree $root has no loads"
  }
  # From the root driver's output, or for a port from the first loads
  # on its net
  if {$driver ne ""} {
    set start [pin_arrival $driver]
  } else {
    set start ""
    foreach iterm [$net getITerms] {
      set arrival [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$start eq "" || $arrival < $start} {
        set start $arrival
      }
    }
    if {$start eq ""} {
      check_fail "port $root drives no pin"
    }
  }
  set depth 0
  set insertion 0.0
  set worst_sink ""
  set arrivals {}
  foreach sink $sinks {
    lassign $sink pin sink_depth
    set depth [expr {max($depth, $sink_depth)}]
    set arrival [pin_arrival $pin]
    lappend arrivals $pin $arrival
    set delay [expr {$arrival - $start}]
    if {$delay > $insertion} {
      set insertion $delay
      set worst_sink $pin
    }
  }
  puts [format "%-14s %-24s %7d %7d %7d %9.3f %-40s" $root [$net getName] [llength $sinks] $stage_count \
    $depth $insertion $worst_sink]
  puts "TREE $root stages by cell: [lsort -stride 2 -index 0 $stage_masters]"
  if {$depth > $depth_max} {
    puts "TREE $root: depth $depth is over $depth_max"
    incr misses
  }
  if {$insertion > $insertion_max} {
    puts [format "TREE %s: insertion %.3f ns is over %.2f ns" $root $insertion $insertion_max]
    incr misses
  }

  # From the port
  if {![dict exists $ports $root]} {
    check_fail "no port named for the tree $root"
  }
  set port [dict get $ports $root]
  if {[$block findBTerm $port] eq "NULL"} {
    check_fail "no port $port for the tree $root"
  }
  set segment [port_segment $net $root $port]
  set port_start [port_arrival $port]
  set port_insertion 0.0
  set port_worst_sink ""
  foreach {pin arrival} $arrivals {
    if {$arrival - $port_start > $port_insertion} {
      set port_insertion [expr {$arrival - $port_start}]
      set port_worst_sink $pin
    }
  }
  if {$port_worst_sink eq ""} {
    check_fail "no leaf of $root arrives after port $port"
  }
  set buffer_count 0
  set path {}
  foreach inst [lreverse $segment] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      incr buffer_count
    }
    lappend path "[$inst getName] $master"
  }
  lappend port_rows [list $root $port [llength $segment] $buffer_count [expr {[llength $segment] + $depth}] \
    $port_insertion $port_worst_sink [join $path ", "]]
}

# ----------------------------------------------------------------
# Report from the ports
# ----------------------------------------------------------------
puts "TREE from the ports: the port segment up to the root driver plus the tree, reported without a limit"
puts [format "%-14s %-12s %7s %7s %7s %9s %-40s" tree port segment buf_inv depth insertion_ns worst_sink]
foreach row $port_rows {
  lassign $row root port cells buffers depth insertion worst_sink path
  puts [format "%-14s %-12s %7d %7d %7d %9.3f %-40s" $root $port $cells $buffers $depth $insertion $worst_sink]
  if {$cells == 0} {
    puts "TREE $root port segment: none, port $port drives the root net"
  } else {
    puts "TREE $root port segment from $port: $path"
  }
}

if {$misses} {
  check_fail "$misses tree limits missed"
}
puts "CHECK PASS: reset and scan enable trees within their limits"
