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
# net whose driver lies nearest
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
          || [string match clkbuf_sram* [$child getName]] || [string match clkbuf_leaf* [$child getName]]} {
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
  return $feeds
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
