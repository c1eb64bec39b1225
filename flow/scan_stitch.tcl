# ----------------------------------------------------------------
# scan_stitch.tcl  Stitch the scan chains by location
# ----------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_masters [dict values $scan_flop_map]

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The driver of a net, followed back through buffers and inverters
proc net_root_inst {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {!([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------
# Scan flops by clock and place
# ----------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set rank [lsearch -exact $scan_clock_order $root]
  if {$rank < 0} {
    puts "SCAN FAIL: [$inst getName] is clocked from '$root', not from a known clock port"
    exit 1
  }
  set clock_of($inst) $root
  lassign [$inst getLocation] x y
  set column [expr {int($x / ($scan_column_width * [$block getDbUnitsPerMicron]))}]
  set y_key [expr {$column % 2 ? -$y : $y}]
  lappend flops [list $rank $column $y_key $x $inst]
}
set flops [lsort -integer -index 3 $flops]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

# No chain may end on a synchronizer's first stage, which takes data
# from another clock or a constant, nor on a flop that drives a port,
# since the scan output would then share the port's net. A chain ends
# on a flop with a working reset, so that the scan output is known
# once reset has acted in functional mode.
foreach entry $flops {
  set inst [lindex $entry 4]
  set chain_end_barred($inst) 0
  set output [[$inst findITerm Q] getNet]
  if {$output ne "NULL" && [llength [$output getBTerms]] > 0} {
    set chain_end_barred($inst) 1
    continue
  }
  set reset_source [net_root_inst [[$inst findITerm RESET_B] getNet]]
  if {$reset_source eq "" || [string match sg13g2_tie* [[$reset_source getMaster] getName]]} {
    set chain_end_barred($inst) 1
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  set source [net_driver_inst $data_net]
  if {$source eq ""} {
    continue
  }
  set source_master [[$source getMaster] getName]
  if {$source_master eq $tie_high_master || [string match *tielo* $source_master]} {
    set chain_end_barred($inst) 1
  } elseif {[info exists clock_of($source)] && $clock_of($source) ne $clock_of($inst)} {
    set chain_end_barred($inst) 1
  }
}

# ----------------------------------------------------------------
# Balanced chains
# ----------------------------------------------------------------
set flop_count [llength $flops]
set base_length [expr {$flop_count / $scan_chain_count}]
set long_chains [expr {$flop_count % $scan_chain_count}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set length [expr {$base_length + ($chain < $long_chains)}]
  set members {}
  foreach entry [lrange $flops $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 4]
  }
  incr start $length

  set last [expr {[llength $members] - 1}]
  if {$chain_end_barred([lindex $members $last])} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {!$chain_end_barred($candidate) && $clock_of($candidate) eq $clock_of([lindex $members $last])} {
        set members [lreplace $members $index $index [lindex $members $last]]
        set members [lreplace $members $last $last $candidate]
        break
      }
    }
  }
  if {$chain_end_barred([lindex $members $last])} {
    puts "SCAN FAIL: chain $chain can only end on [[lindex $members $last] getName]"
    exit 1
  }
  set chain_members($chain) $members
}

# ----------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------
set tie_master    [$db findMaster $tie_high_master]
set lockup_master [$db findMaster $scan_lockup_master]
set gate_master   [$db findMaster $scan_out_gate_master]
set buffer_master [$db findMaster $scan_out_buffer_master]
set lockup_count 0

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  puts "SCAN FAIL: no scan_en port to gate the scan outputs with"
  exit 1
}
set scan_en_net [$scan_en_term getNet]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in_term [$block findBTerm "scan_in\[$chain\]"]
  set scan_out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in_term eq "NULL" || $scan_out_term eq "NULL"} {
    puts "SCAN FAIL: no scan_in or scan_out port for chain $chain"
    exit 1
  }
  set shift_net [$scan_in_term getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_term connect $shift_net
  }
  set previous ""
  foreach inst $chain_members($chain) {
    if {$previous ne "" && $clock_of($previous) ne $clock_of($inst)} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$chain"]
      lassign [$previous getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block "scan_lockup_high_$chain"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $shift_net
      set shift_net [output_net $block $latch Q]
      incr lockup_count
    }
    [$inst findITerm SCD] connect $shift_net
    set shift_net [output_net $block $inst Q]
    set previous $inst
  }

  # The scan output was tied low until now. It stays low outside shift
  # mode, because the last flop of a chain may hold unknown data from a
  # macro after reset.
  set old_net [$scan_out_term getNet]
  if {$old_net ne "NULL"} {
    $scan_out_term disconnect
    if {[llength [$old_net getBTerms]] == 0 && [llength [$old_net getITerms]] == 1} {
      set tie [[lindex [$old_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
  # Gate and port buffer stand beside the pin, since the gate's output
  # is constant in functional mode and repair passes over its net.
  set pin_box [[lindex [$scan_out_term getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {max([$core_box yMin], min([$core_box yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  foreach cell [list $gate $buffer] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  [$gate findITerm $scan_out_gate_data] connect $shift_net
  [$gate findITerm $scan_out_gate_enable] connect $scan_en_net
  set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm $scan_out_gate_output] connect $gated_net
  [$buffer findITerm A] connect $gated_net
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net ne "NULL"} {
    puts "SCAN FAIL: net scan_out\[$chain\] is still in use after the tie was taken off"
    exit 1
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm X] connect $out_net
  $scan_out_term connect $out_net
  puts "SCAN chain $chain: [llength $chain_members($chain)] flops from [$scan_in_term getName] to [$scan_out_term getName]"
}
puts "SCAN $flop_count flops in $scan_chain_count chains, $lockup_count lockup latches"
