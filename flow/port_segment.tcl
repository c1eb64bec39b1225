# ----------------------------------------------------------------
# port_segment.tcl  Cells planned beside a pin join its region
# ----------------------------------------------------------------

# The legalizer keeps every cell that is not a member of a region's group
# out of that region, so cells planned beside a pin under a region join
# its group.
set block [ord::get_db_block]
set joined {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  foreach inst $pin_cells {
    set box [$inst getBBox]
    foreach area [$region getBoundaries] {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
          [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        $group addInst $inst
        lappend joined $inst
      }
    }
  }
}

# The earlier legalizations left the planned cells at the region's edge,
# and the port's input buffer, the buffers that they drive and their tie
# cells were placed there with them. These follow them back. Repair's
# buffers between the input buffer and the planned cells served only the
# wire to that edge, and go.
proc follow_cell {cell inst} {
  if {[$cell getGroup] ne "NULL" || [$cell getPlacementStatus] ne "PLACED"} {
    return 0
  }
  [$inst getGroup] addInst $cell
  lassign [$inst getLocation] x y
  $cell setLocation $x $y
  return 1
}

set followers 0
set removed {}
foreach {port prefix} $port_segment_cells {
  set net [[$block findBTerm $port] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set buffers {}
    set planned ""
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {$cell in $joined} {
        set planned $cell
      } elseif {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
        lappend buffers $cell
      }
    }
    if {$planned ne ""} {
      if {[llength $chain]} {
        incr followers [follow_cell [lindex $chain 0] $planned]
        lappend removed {*}[lmap cell [lrange $chain 1 end] {$cell getName}]
      }
      break
    }
    if {[llength $buffers] != 1} {
      break
    }
    lappend chain [lindex $buffers 0]
    set net [[[lindex $buffers 0] findITerm X] getNet]
  }
}
foreach inst $joined {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      set master [[$cell getMaster] getName]
      if {[$iterm isOutputSignal] && [$other isInputSignal] && [string match sg13g2_buf_* $master]} {
        incr followers [follow_cell $cell $inst]
      } elseif {[$iterm isInputSignal] && $master in [list $tie_high_master $tie_low_master]} {
        incr followers [follow_cell $cell $inst]
      }
    }
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "PLACE [llength $joined] cells planned beside their pins join a region, $followers cells follow them,\
  [llength $removed] buffers on their port segments removed"
