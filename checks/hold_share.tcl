# ----------------------------------------------------------------
# hold_share.tcl  Hold buffer share of the standard cell area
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

set def_file [env_or HOLD_DEF build/ddmc/final.def]
set cap_pct  [env_or HOLD_CAP_PCT 8.0]

# Hold repair names every buffer and delay cell that it inserts so
set hold_pattern {^hold[0-9]+$}

if {![file exists $def_file]} {
  check_fail "$def_file is missing"
}
if {![string is double -strict $cap_pct]} {
  check_fail "cap $cap_pct is not a number"
}

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Areas
# ----------------------------------------------------------------
# Fill and macros are left out of the cell area.
set cell_area  0.0
set hold_area  0.0
set hold_count 0
set cell_count 0
set other_delay_count 0
set other_delay_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {$master_name in $filler_masters || $master_name eq $sram_master} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    lappend hold_masters($master_name) 1
  } elseif {[string match sg13g2_dlygate* $master_name]} {
    incr other_delay_count
    set other_delay_area [expr {$other_delay_area + $area}]
  }
}
if {$cell_count == 0} {
  check_fail "$def_file holds no standard cells"
}
# Hold into the macros always needs repair on this block, so a layout
# with no match means that the name pattern no longer fits.
if {$hold_count == 0} {
  check_fail "no instance matches $hold_pattern"
}

# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "%-24s %12s" figure value]
puts [format "%-24s %12d" cells $cell_count]
puts [format "%-24s %12.1f" cell_area_um2 $cell_area]
puts [format "%-24s %12d" hold_cells $hold_count]
puts [format "%-24s %12.1f" hold_area_um2 $hold_area]
puts [format "%-24s %12.2f" hold_share_pct $share]
puts [format "%-24s %12.2f" cap_pct $cap_pct]
foreach master_name [lsort [array names hold_masters]] {
  puts [format "  %-22s %12d" $master_name [llength $hold_masters($master_name)]]
}
# Delay cells that repair made by resizing an existing buffer keep that
# buffer's name and are not counted in the share.
puts [format "%-24s %12d" other_delay_cells $other_delay_count]
puts [format "%-24s %12.2f" with_other_delay_pct [expr {100.0 * ($hold_area + $other_delay_area) / $cell_area}]]

if {$share > $cap_pct} {
  check_fail [format "hold buffers take %.2f %% of the cell area, over the cap of %.2f %%" $share $cap_pct]
}
puts [format "CHECK PASS: hold buffers take %.2f %% of the cell area" $share]
