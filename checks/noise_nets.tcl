# ----------------------------------------------------------------
# noise_nets.tcl  Victim nets and aggressor edges for the noise check
# ----------------------------------------------------------------

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

set def_file   $::env(NOISE_DEF)
set spef_file  $::env(NOISE_SPEF)
set sdc_file   $::env(NOISE_SDC)
set corner     $::env(NOISE_CORNER)
set out_file   $::env(NOISE_OUT)
set tree_roots {u_core_reset core_reset u_dl_reset dl_reset scan_en scan_en}
set tree_ports {u_core_reset rst_core_n u_dl_reset rst_dl_n scan_en scan_en}
set clock_ports {clk_core clk_dl}

foreach file [list $def_file $spef_file $sdc_file] {
  if {![file exists $file]} {
    check_fail "$file is missing"
  }
}
if {$corner eq "slow"} {
  set libs $slow_libs
} elseif {$corner eq "fast"} {
  set libs $fast_libs
} else {
  check_fail "unknown corner $corner"
}

# ----------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file
set block [ord::get_db_block]

# ----------------------------------------------------------------
# Pins and cells
# ----------------------------------------------------------------
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_repeater {master} {
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                [string match sg13g2_dlygate* $master]}]
}

proc is_register {master} {
  if {[is_repeater $master]} {
    return 0
  }
  return [expr {[string match sg13g2_*df* $master] || [string match sg13g2_*dl* $master] ||
                [string match sg13g2_*lgcp* $master] || ![string match sg13g2_* $master]}]
}

proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {![is_repeater $master]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc lib_pin {iterm} {
  return [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
}

# Largest holding resistance of a driving library pin, rising or falling
proc hold_resistance {lib_pin} {
  set rise [get_property $lib_pin drive_resistance_max_rise]
  set fall [get_property $lib_pin drive_resistance_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || $rise <= 0 || $fall <= 0} {
    check_fail "no drive resistance for [get_full_name $lib_pin]"
  }
  return [expr {max($rise, $fall)}]
}

# ----------------------------------------------------------------
# Victim nets
# ----------------------------------------------------------------
# Each victim is a net name and its group.
set victims [dict create]

proc add_tree {net group} {
  dict set ::victims [$net getName] $group
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [repeater_output [$iterm getInst]]
    if {$next ne "" && ![dict exists $::victims [$next getName]]} {
      add_tree $next $group
    }
  }
}

# Root net of a tree: the port's net, or the output net of the root's
# instances with the most loads behind repeaters
proc tree_size {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set next [repeater_output [$iterm getInst]]
    if {$next ne ""} {
      incr count [tree_size $next]
    } else {
      incr count
    }
  }
  return $count
}

proc root_net {root} {
  set port [$::block findBTerm $root]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  set best ""
  set best_count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string first "$root/" $name] != 0 && [string first "$root." $name] != 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set count [tree_size $net]
        if {$count > $best_count} {
          set best $net
          set best_count $count
        }
      }
    }
  }
  return $best
}

# Nets from a port to a tree's root driver, through any cell but a
# register
proc port_segment {net port depth} {
  if {$depth > 64} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list $net]
    }
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set upstream [port_segment [$iterm getNet] $port [expr {$depth + 1}]]
      if {[llength $upstream]} {
        lappend found {*}$upstream
      }
    }
  }
  if {[llength $found]} {
    lappend found $net
  }
  return $found
}

foreach {root group} $tree_roots {
  set net [root_net $root]
  if {$net eq "" || $net eq "NULL"} {
    check_fail "no root net for the tree $root"
  }
  add_tree $net ${group}_tree
  set port [dict get $tree_ports $root]
  if {[$net getBTerms] ne ""} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    check_fail "root net [$net getName] of $root has no driver"
  }
  set segment {}
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend segment {*}[port_segment [$iterm getNet] $port 0]
    }
  }
  if {[llength $segment] == 0} {
    check_fail "no path from $port to the root of $root"
  }
  foreach seg_net $segment {
    if {![dict exists $victims [$seg_net getName]]} {
      dict set victims [$seg_net getName] ${group}_port
    }
  }
}

# Clock nets that drive a repeater or a clock gate, from the ports down
proc add_clock {net group} {
  set upper 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set next ""
    if {[is_repeater $master]} {
      set next [repeater_output $inst]
    } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
    }
    if {$next ne "" && $next ne "NULL"} {
      set upper 1
      add_clock $next $group
    }
  }
  if {$upper} {
    dict set ::victims [$net getName] $group
  }
}

foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    check_fail "no clock port $port"
  }
  add_clock [$bterm getNet] $port
}

# ----------------------------------------------------------------
# Output
# ----------------------------------------------------------------
# Aggressors: every signal net with the sharpest edge that timing gives
# at its driver. A net without an edge in this mode (constant by case
# analysis) is written with no slew.
set out [open $out_file w]
puts $out "# corner $corner sdc [file tail $sdc_file]"
set driving_pin [get_lib_pins */sg13g2_buf_4/X]
if {[llength $driving_pin] != 1} {
  check_fail "no library pin for the ports' driving cell"
}
set port_resistance [hold_resistance $driving_pin]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  set driver [net_driver $net]
  if {$driver ne ""} {
    set pin [get_pins [iterm_name $driver]]
    set slew [get_property $pin slew_min]
    set source [iterm_name $driver]
    set resistance ""
  } elseif {[llength [$net getBTerms]]} {
    set bterm [lindex [$net getBTerms] 0]
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set slew [get_property [get_ports [$bterm getName]] slew_min]
    set source [$bterm getName]
    set resistance $port_resistance
  } else {
    continue
  }
  if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
    set slew -
  }
  if {![dict exists $victims $name]} {
    puts $out "net\t$name\t$slew"
    continue
  }
  if {$resistance eq ""} {
    set resistance [hold_resistance [lib_pin $driver]]
  }
  set load_cap 0.0
  set receivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set lib_pin [lib_pin $iterm]
    if {[llength $lib_pin] == 1} {
      set load_cap [expr {$load_cap + [get_property $lib_pin capacitance]}]
    }
    # An antenna diode loads the net but has no stage behind its pin that
    # a glitch could flip, so it is no receiving pin.
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    lappend receivers "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  }
  set receivers [lsort -unique $receivers]
  puts $out [join [list victim $name $slew [dict get $victims $name] $source $resistance $load_cap [join $receivers ,]] \t]
}
close $out
puts "NOISE nets: [dict size $victims] victims written to $out_file"
