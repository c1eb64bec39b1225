# ----------------------------------------------------------------
# macro_lead.tcl  Macro clock lead as the read path's setup sees it
# ----------------------------------------------------------------

# The capture clock's early latency on the worst read path through the
# macro's A_DOUT pins, less the macro clock's late latency, which a hold
# check into the macro reads, plus the pessimism that the timer gives
# back on the common part of the tree, all at the slow corner. Where the
# timer does not give that pessimism out, it is what is left of the
# required time after the period, the capture latency, the setup
# uncertainty of the constraints and the library's setup time.
set lead_corner_options {-corner slow}
set lead_setup_uncertainty 0.26

proc capture_lead {inst} {
  global lead_corner_options lead_setup_uncertainty
  set name [$inst getName]
  # A path end lives only until the next search, so each is read at once.
  set read_path [lindex [find_timing_paths -through [get_pins $name/A_DOUT*] -path_delay max {*}$lead_corner_options] 0]
  if {$read_path eq ""} {
    puts "LEAD FAIL: no timed read path at $name"
    exit 1
  }
  set capture [$read_path target_clk_delay]
  if {[catch {$read_path check_crpr} pessimism]} {
    set period [get_property [get_clocks clk_core] period]
    set pessimism [expr {[$read_path data_required_time] - 1e-9 * ($period - $lead_setup_uncertainty) - $capture \
                         + [$read_path margin]}]
  }
  set input_path [lindex [find_timing_paths -to [get_pins $name/A_ADDR*] -path_delay min {*}$lead_corner_options] 0]
  if {$input_path eq ""} {
    puts "LEAD FAIL: no timed input path at $name"
    exit 1
  }
  return [expr {1e9 * ($capture - [$input_path target_clk_delay] + $pessimism)}]
}

# Worst setup slack of the read path at the slow corner
proc read_slack {inst} {
  global lead_corner_options
  set read_path [lindex [find_timing_paths -through [get_pins [$inst getName]/A_DOUT*] -path_delay max {*}$lead_corner_options] 0]
  return [expr {[$read_path slack] * 1e9}]
}

# Worst transition at the loads of a macro's clock driver's feed and of
# its clock net. No repair step treats clock nets, so a feed that takes
# more drivers than its wire can drive would keep its slow edge.
proc lead_slew {inst} {
  set driver [macro_clock_driver $inst]
  set worst 0.0
  foreach net [list [[$driver findITerm A] getNet] [[$inst findITerm A_CLK] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Cost of a transition over the planned limit, which weighs as much as a
# missed read margin (no limit when sram_clock_slew_limit is 0)
proc slew_cost {inst} {
  global sram_clock_slew_limit
  if {$sram_clock_slew_limit <= 0} {
    return 0.0
  }
  set slew [lead_slew $inst]
  if {$slew <= $sram_clock_slew_limit} {
    return 0.0
  }
  return [expr {10.0 + $slew - $sram_clock_slew_limit}]
}

# Choice among drivers and feeds: the lead nearest the planned one among
# those that leave the read path its setup margin and the feed its
# transition, else the best margin
proc lead_cost {inst} {
  global sram_clock_lead sram_read_margin
  set slack [read_slack $inst]
  if {$slack < $sram_read_margin} {
    return [expr {10.0 + $sram_read_margin - $slack + [slew_cost $inst]}]
  }
  return [expr {abs([capture_lead $inst] - $sram_clock_lead) + [slew_cost $inst]}]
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

# Tree nets a macro's driver may hang on: those above its feed, and the
# chain below it that leads towards the macro, each step to the child
# net whose driver lies nearest. Feed chains' nets are left out, but for
# the driver's own feed.
proc macro_feeds {inst feed} {
  global sram_clock_feed_exclude
  set feeds [list $feed]
  set net $feed
  while {1} {
    set above ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set above [[[$iterm getInst] findITerm A] getNet]
      }
    }
    if {$above eq "" || $above eq "NULL"} {
      break
    }
    lappend feeds $above
    set net $above
  }
  lassign [$inst getLocation] macro_x macro_y
  set net $feed
  while {1} {
    set below ""
    set nearest ""
    foreach iterm [$net getITerms] {
      set child [$iterm getInst]
      if {![$iterm isInputSignal] || [$child findITerm X] eq "NULL" || ![string match clkbuf_* [$child getName]]
          || [string match clkbuf_sram* [$child getName]] || [string match clkbuf_leaf* [$child getName]]
          || [string match clkbuf_feed* [$child getName]]} {
        continue
      }
      lassign [$child getLocation] x y
      set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set below [[$child findITerm X] getNet]
      }
    }
    if {$below eq "" || $below eq "NULL"} {
      break
    }
    lappend feeds $below
    set net $below
  }
  if {$sram_clock_feed_exclude ne ""} {
    set feeds [lmap net $feeds {expr {[regexp $sram_clock_feed_exclude [$net getName]] ? [continue] : $net}}]
  }
  # A feed chain's net serves its own driver only: hung on it, another
  # driver would stretch it, and the driver's own chain would lose the
  # repeaters past it
  set feeds [lmap net $feeds {expr {$net ne $feed && [chain_net $net] ? [continue] : $net}}]
  return $feeds
}

proc chain_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_feed* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc macro_clock_driver {inst} {
  foreach iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A new feed can leave a repeater of the old one driving nothing; such
# buffers go, each in turn, and the nets that lost them are returned.
proc remove_dangling_buffers {block} {
  set touched {}
  set removed 1
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      set input  [$inst findITerm A]
      if {$output eq "NULL" || $input eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      # Clock pins are inputs too, whatever their signal type
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
      set source [$input getNet]
      puts "LEAD [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$source ne "NULL"} {
        lappend touched $source
      }
      incr removed
    }
  }
  return $touched
}

# ----------------------------------------------------------------
# Feed chains
# ----------------------------------------------------------------
# A macro clock driver hung straight on a tree net far away stretches
# that net: run r22's second-level net ran 3.5 mm to three east macro
# clock drivers and read 0.393 of the supply at the noise check. With a
# stub limit, a driver farther than the limit from every pin of its feed
# is fed through a chain of repeaters instead, the first beside the
# feed's nearest pin and one more every stub_limit um along the line to
# the driver, so that no net of the chain, nor the feed's new stub, is
# longer than the limit (0: no chains).

proc inst_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest pin of a net to a point, other than the given instance's:
# {distance x y}
proc nearest_pin {net x y {skip ""}} {
  set best ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$skip ne "" && [$inst getName] eq $skip} {
      continue
    }
    lassign [inst_center $inst] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# A point inside a macro (with a margin) goes to the macro's nearest edge
proc outside_macros {x y margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $margin}]
    set y0 [expr {[$box yMin] / double($dbu) - $margin}]
    set x1 [expr {[$box xMax] / double($dbu) + $margin}]
    set y1 [expr {[$box yMax] / double($dbu) + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Stub that hanging the driver on the feed straight would draw, in um
proc feed_stub {driver feed} {
  lassign [inst_center $driver] x y
  return [lindex [nearest_pin $feed $x $y [$driver getName]] 0]
}

# Builds the chain from the feed to the driver, whose input is on the
# feed, and returns the chain's cells from the feed on (none where the
# stub is within the limit)
proc build_feed_chain {driver feed} {
  global sram_clock_stub_limit sram_clock_chain_cells sram_clock_chain_segment
  if {$sram_clock_stub_limit <= 0} {
    return {}
  }
  set block [ord::get_db_block]
  set driver_name [$driver getName]
  lassign [inst_center $driver] x y
  lassign [nearest_pin $feed $x $y $driver_name] distance px py
  if {$distance <= $sram_clock_stub_limit} {
    return {}
  }
  set segment [expr {$sram_clock_chain_segment > 0 ? $sram_clock_chain_segment : $sram_clock_stub_limit}]
  set count [expr {int(ceil($distance / $segment))}]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index) / $count}]
    lassign [outside_macros [expr {$px + $share * ($x - $px)}] [expr {$py + $share * ($y - $py)}] 10.0] cx cy
    insert_buffer -buffer_cell [lindex $sram_clock_chain_cells 0] -load_pins [list $driver_name/A] -location [list $cx $cy] \
      -buffer_name clkbuf_feed -net_name clknet_feed
    set net [[$driver findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend chain [[$iterm getInst] getName]
      }
    }
    $net setSigType CLOCK
  }
  return $chain
}

# Takes a chain out again and puts the driver back on the feed
proc remove_feed_chain {driver feed chain} {
  if {[llength $chain] == 0} {
    return
  }
  set block [ord::get_db_block]
  set input [$driver findITerm A]
  $input disconnect
  $input connect $feed
  foreach name [lreverse $chain] {
    set inst [$block findInst $name]
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
