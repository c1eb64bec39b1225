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

# Groups of at most fanout loads, split at the median of the longer side
proc tree_groups {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set group_count [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set half [expr {$fanout * ($group_count / 2)}]
  return [concat [tree_groups [lrange $sorted 0 $half-1] $fanout] [tree_groups [lrange $sorted $half end] $fanout]]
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
  while {[llength $loads] > 1 || $level == 0} {
    incr level
    set master [expr {$level == 1 ? $signal_tree_leaf_master : $signal_tree_branch_master}]
    set groups [tree_groups $loads $signal_tree_fanout]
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
      incr buffer_count
    }
    set loads $next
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
