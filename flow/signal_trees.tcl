# ----------------------------------------------------------------
# signal_trees.tcl  Buffer trees for the resets and scan enable
# ----------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tree_fail {message} {
  puts "TREE FAIL: $message"
  exit 1
}

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_cell_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return buffer
  }
  if {[string match sg13g2_inv_* $master]} {
    return inverter
  }
  return ""
}

# Root net of a tree: the scan_en port's net, or the output net of a
# reset synchronizer that has the most loads
proc tree_root_net {block root} {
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
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set count [llength [[$iterm getNet] getITerms]]
      if {$count > $best_count} {
        set best [$iterm getNet]
        set best_count $count
      }
    }
  }
  return $best
}

# Loads behind the buffers and inverter pairs that synthesis put on a
# net. A load behind an odd number of inverters stops the tree.
proc tree_sinks {net buffers_name {inverted 0}} {
  upvar $buffers_name buffers
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [tree_cell_kind $inst]
    if {$kind ne ""} {
      lappend buffers $inst
      set output [$inst findITerm [expr {$kind eq "buffer" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[tree_sinks [$output getNet] buffers [expr {$inverted ^ ($kind eq "inverter")}]]
      }
    } elseif {$inverted} {
      tree_fail "[$inst getName] takes the tree's signal inverted"
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc iterm_point {iterm dbu} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Groups of at most fanout loads, split at the median of the longer side.
# With a span given, a group whose loads spread wider than it (width plus
# height) is split further, so that no load hangs far from its buffer.
proc tree_groups {loads fanout {span 0}} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $fanout && ($span <= 0 || [llength $loads] == 1 || $width + $height <= $span)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  if {[llength $sorted] <= $fanout} {
    set half [expr {[llength $sorted] / 2}]
  } else {
    set group_count [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half [expr {$fanout * ($group_count / 2)}]
  }
  return [concat [tree_groups [lrange $sorted 0 $half-1] $fanout $span] \
    [tree_groups [lrange $sorted $half end] $fanout $span]]
}

# ----------------------------------------------------------------
# Root nets without synthesis buffers
# ----------------------------------------------------------------
# Before global placement every load is hung on its root net, which is
# kept from the placer's own buffering. After placement the trees are
# built on the loads' places.
if {$signal_tree_step eq "collapse"} {
  foreach root $signal_tree_roots {
    set net [tree_root_net $block $root]
    if {$net eq "" || $net eq "NULL"} {
      tree_fail "no net for the tree root $root"
    }
    set buffers {}
    set sinks [tree_sinks $net buffers]
    foreach iterm $sinks {
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    foreach buffer $buffers {
      set output_net [[$buffer findITerm [expr {[tree_cell_kind $buffer] eq "buffer" ? "X" : "Y"}]] getNet]
      odb::dbInst_destroy $buffer
      if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0} {
        odb::dbNet_destroy $output_net
      }
    }
    set_dont_touch [get_nets [$net getName]]
    lappend ::signal_tree_nets [$net getName]
    puts [format "TREE %s on net %s: %d loads, %d synthesis buffers removed" $root [$net getName] \
      [llength $sinks] [llength $buffers]]
  }

  # Tie nets are kept whole too, and get one tie cell a load after
  # placement.
  set tie_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [list $tie_high_master $tie_low_master]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set_dont_touch [get_nets [[$iterm getNet] getName]]
          lappend ::signal_tree_nets [[$iterm getNet] getName]
          incr tie_count
        }
      }
    }
  }
  puts "TREE $tie_count tie nets kept from the placer's buffering"
  return
}

# ----------------------------------------------------------------
# Trees
# ----------------------------------------------------------------
foreach root $signal_tree_roots {
  set net [tree_root_net $block $root]
  if {$net eq "" || $net eq "NULL"} {
    tree_fail "no net for the tree root $root"
  }
  set buffers {}
  set sinks [tree_sinks $net buffers]
  if {[llength $buffers]} {
    tree_fail "net [$net getName] of $root was buffered before its tree was built"
  }

  # Levels from the leaves up, each load a point and a pin name
  set loads {}
  foreach iterm $sinks {
    lappend loads [list {*}[iterm_point $iterm $dbu] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set prefix [string map {/ _ . _ [ _ ] _} $root]
  set level 0
  set buffer_count 0
  set tree_buffers {}
  while {[llength $loads] > 1 || $level == 0} {
    incr level
    set master [expr {$level == 1 ? $signal_tree_leaf_master : $signal_tree_branch_master}]
    set fanout [expr {$level == 1 ? $signal_tree_fanout : $signal_tree_upper_fanout}]
    set groups [tree_groups $loads $fanout [expr {$level == 1 ? $signal_tree_leaf_span : 0}]]
    if {[llength $groups] == 1} {
      set master $signal_tree_root_master
    }
    set next {}
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set buffer [insert_buffer -buffer_cell $master -load_pins [lmap load $group {lindex $load 2}] \
        -location [list $x $y] -buffer_name ${prefix}_tree$level -net_name ${prefix}_tree${level}_net]
      if {[catch {$buffer getName} buffer_name]} {
        set buffer_name [get_full_name $buffer]
      }
      lappend next [list $x $y "$buffer_name/A"]
      lappend tree_buffers [list $level $buffer_name $master]
      incr buffer_count
    }
    set loads $next
  }

  # Repeaters on the upper nets: a load farther from its driver than the
  # repeat distance gets repeaters at even steps between the two, so that
  # no wire of an upper net runs longer than that distance to a pin. A
  # long upper net holds its value through the resistance of its whole
  # wire and couples along all of it; split, each piece is held through
  # a short wire by its own driver. Each repeater's level lies between
  # its net's level and the one below, nearer the loads first, so that
  # the sizing below still goes from the leaves up.
  if {$signal_tree_repeat_distance > 0 && $root in $signal_tree_repeat_roots} {
    set repeat_count 0
    foreach entry $tree_buffers {
      lassign $entry entry_level buffer_name
      if {$entry_level < $signal_tree_repeat_level} {
        continue
      }
      set inst [$block findInst $buffer_name]
      lassign [iterm_point [$inst findITerm X] $dbu] driver_x driver_y
      set far_loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [iterm_point $iterm $dbu] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $signal_tree_repeat_distance} {
          lappend far_loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $distance]
        }
      }
      foreach load $far_loads {
        lassign $load x y load_pin distance
        set segments [expr {int(ceil($distance / $signal_tree_repeat_distance))}]
        for {set step [expr {$segments - 1}]} {$step >= 1} {incr step -1} {
          set repeater_x [expr {$driver_x + ($x - $driver_x) * $step / double($segments)}]
          set repeater_y [expr {$driver_y + ($y - $driver_y) * $step / double($segments)}]
          set buffer [insert_buffer -buffer_cell $signal_tree_branch_master -load_pins [list $load_pin] \
            -location [list $repeater_x $repeater_y] -buffer_name ${prefix}_tree${entry_level}r \
            -net_name ${prefix}_tree${entry_level}_net]
          if {[catch {$buffer getName} repeater_name]} {
            set repeater_name [get_full_name $buffer]
          }
          set repeater_level [expr {$entry_level - 1 + ($segments - $step) / double($segments)}]
          lappend tree_buffers [list $repeater_level $repeater_name $signal_tree_branch_master]
          set load_pin "$repeater_name/A"
          incr buffer_count
          incr repeat_count
        }
      }
    }
    puts [format "TREE %s: %d repeaters on upper nets, none of their wires longer than %.0f um to a pin" \
      $root $repeat_count $signal_tree_repeat_distance]
  }

  # A root far from its driver gets a trunk: a buffer beside the driver
  # and repeaters on to the root, so that the long wire has strong
  # drivers of its own.
  if {$signal_tree_trunk_distance > 0} {
    set top_load [lindex $loads 0]
    set driver_point ""
    set port [$block findBTerm $root]
    if {$port ne "NULL"} {
      set pin_box [$port getBBox]
      set driver_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
        [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    } else {
      set driver [tree_driver $net]
      if {$driver ne ""} {
        set driver_point [iterm_point $driver $dbu]
      }
    }
    if {$driver_point ne ""} {
      lassign $driver_point driver_x driver_y
      set distance [expr {abs($driver_x - [lindex $top_load 0]) + abs($driver_y - [lindex $top_load 1])}]
      if {$distance > $signal_tree_trunk_start} {
        # Repeaters at even steps from the driver to the root, none of
        # the trunk's wires longer than trunk_distance
        set segments [expr {int(ceil($distance / $signal_tree_trunk_distance))}]
        set load_pin [lindex $top_load 2]
        for {set step [expr {$segments - 1}]} {$step >= 0} {incr step -1} {
          set x [expr {$driver_x + ([lindex $top_load 0] - $driver_x) * $step / double($segments)}]
          set y [expr {$driver_y + ([lindex $top_load 1] - $driver_y) * $step / double($segments)}]
          incr level
          set buffer [insert_buffer -buffer_cell $signal_tree_root_master -load_pins [list $load_pin] \
            -location [list $x $y] -buffer_name ${prefix}_trunk -net_name ${prefix}_trunk_net]
          if {[catch {$buffer getName} buffer_name]} {
            set buffer_name [get_full_name $buffer]
          }
          lappend tree_buffers [list $level $buffer_name $signal_tree_root_master]
          set load_pin "$buffer_name/A"
          incr buffer_count
        }
        puts [format "TREE %s: %d trunk buffers from the driver to the root, %.0f um" $root $segments $distance]
      }
    }
  }

  # Sizing from the leaves up: each buffer keeps its planned size or
  # takes the next larger one until its loads see at most the planned
  # transition, so that the trees meet transition by construction and
  # the repair step has no cause to restructure them.
  if {$signal_tree_slew > 0} {
    set free_port [expr {[$block findBTerm $root] ne "NULL"}]
    if {$free_port} {
      unset_case_analysis [get_ports $root]
    }
    estimate_parasitics -placement
    set worst_slew 0.0
    foreach entry [lsort -real -index 0 $tree_buffers] {
      set buffer_name [lindex $entry 1]
      set inst [$block findInst $buffer_name]
      set output [$inst findITerm X]
      set load_pins {}
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set first [lsearch -exact $signal_tree_sizes [lindex $entry 2]]
      if {$first < 0} {
        tree_fail "planned buffer [lindex $entry 2] is not among the tree sizes"
      }
      foreach master [lrange $signal_tree_sizes $first end] {
        replace_cell $buffer_name $master
        set slew 0.0
        foreach load_pin $load_pins {
          set slew [expr {max($slew, [get_property [get_pins $load_pin] slew_max])}]
        }
        if {$slew <= $signal_tree_slew} {
          break
        }
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
      set entry_level [expr {int(ceil([lindex $entry 0]))}]
      if {![info exists level_slew($entry_level)] || $slew > $level_slew($entry_level)} {
        set level_slew($entry_level) $slew
      }
    }
    if {$free_port} {
      set_case_analysis 0 [get_ports $root]
    }
    puts [format "TREE %s: buffers sized for %.2f ns, worst transition at a tree load %.3f ns" \
      $root $signal_tree_slew $worst_slew]
    puts "TREE $root: worst transition by level [lmap {key value} [array get level_slew] {format %s:%.3f $key $value}]"
    array unset level_slew
  }

  # Held trees: every buffer and net of the tree is kept from the repair
  # steps, which would otherwise take the tree apart and rebuild it as
  # chains. The tree's delay is longer than the spread of the clock's
  # arrivals, so removal is met without hold buffers on its leaves.
  if {$signal_tree_held} {
    foreach entry $tree_buffers {
      set inst [$block findInst [lindex $entry 1]]
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  # Leaf nets of the listed trees are local and already meet transition.
  # They are kept from timing repair, which would otherwise hang
  # inverter chains on them that its own timer cannot see.
  if {$root in $signal_tree_held_leaves} {
    foreach leaf_net [$block getNets] {
      if {[string match ${prefix}_tree1_net* [$leaf_net getName]]} {
        $leaf_net setDoNotTouch 1
      }
    }
  }
  puts [format "TREE %s from net %s: %d loads, %d buffers in %d levels" \
    $root [$net getName] [llength $sinks] $buffer_count $level]
}
