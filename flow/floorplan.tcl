# ----------------------------------------------------------------
# floorplan.tcl  Outline, macro rows, pins and power grid
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLOORPLAN_SETTINGS)]} {
  source $::env(FLOORPLAN_SETTINGS)
} else {
  source $flow_dir/settings.tcl
}
set layout_dir $::env(LAYOUT_DIR)

# ----------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
set library_corners {slow}
source $flow_dir/libraries.tcl
read_verilog $::env(LAYOUT_NETLIST)
link_design $design_name

source $flow_dir/read_constraints.tcl
source $flow_dir/check_constraints.tcl
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Lane macros by query
# ----------------------------------------------------------------
set channel_count [llength [get_ports {cor_valid[*]}]]
if {$channel_count < 1} {
  puts "FLOORPLAN FAIL: no cor_valid port, so the channel count is unknown"
  exit 1
}
set column_count [expr {($channel_count + 1) / 2}]

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $sram_name_pattern $name -> lane half]} {
    puts "FLOORPLAN FAIL: macro $name has no lane and half in its name"
    exit 1
  }
  if {$lane >= $channel_count || [info exists macro_of($lane,$half)]} {
    puts "FLOORPLAN FAIL: macro $name is out of range or a second copy of lane $lane half $half"
    exit 1
  }
  set macro_of($lane,$half) $inst
  lappend macro_insts $inst
}
if {[llength $macro_insts] != 2 * $channel_count} {
  puts "FLOORPLAN FAIL: [llength $macro_insts] lane macros for $channel_count channels"
  exit 1
}

set sram [$db findMaster $sram_master]
set macro_width  [expr {[$sram getWidth]  / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]

# ----------------------------------------------------------------
# Fit of the netlist in the frozen outline
# ----------------------------------------------------------------
# Planned utilization = (macro area + (cell area + scan growth) * (1 + cell growth)) / core area
array set scan_master_of $scan_flop_map
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[info exists scan_master_of([$master getName])]} {
    set scan_twin [$db findMaster $scan_master_of([$master getName])]
    set scan_area [expr {$scan_area + [$scan_twin getWidth] * [$scan_twin getHeight] / double($dbu) / $dbu - $area}]
    incr flop_count
  }
}
set macro_area [expr {[llength $macro_insts] * $macro_width * $macro_height}]
set planned_cell_area [expr {($cell_area + $scan_area) * (1.0 + $cell_growth)}]

set core_width  [expr {$die_width  - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set core_area   [expr {$core_width * $core_height}]
set planned_utilization [expr {($macro_area + $planned_cell_area) / $core_area}]

set band_height [expr {($core_height - 4 * $macro_height - $middle_row_gap) / 2.0}]
set columns_width [expr {$column_count * $macro_width + ($column_count - 1) * $column_gap}]

# West region from the area of the input registers, the cells that
# the correlator ports drive.
set input_register_area 0.0
foreach port [get_ports {cor_valid[*] cor_data[*]}] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set twin [$master getName]
    if {[info exists scan_master_of($twin)]} {
      set master [$db findMaster $scan_master_of($twin)]
    }
    set input_register_area [expr {$input_register_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set west_width [expr {$input_register_area / ($core_height * $west_region_density)}]
set west_width [expr {min($west_region_max, max($west_region_min, $west_width))}]
set west_width [expr {$site_width * round($west_width / $site_width)}]
set east_width [expr {$core_width - $west_width - $columns_width}]

# Spread columns: the east region is sized from the area of the east
# units, and the columns share the rest of the width evenly.
set east_units_area 0.0
if {$east_region_spread} {
  foreach inst [$block getInsts] {
    if {![regexp $east_unit_pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[info exists scan_master_of([$master getName])]} {
      set master [$db findMaster $scan_master_of([$master getName])]
    }
    set east_units_area [expr {$east_units_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set east_width [expr {$east_units_area * (1.0 + $cell_growth) / ($core_height * $east_region_density)}]
  set east_width [expr {$site_width * ceil(max($min_east_region, $east_width) / $site_width)}]
  set column_gap [expr {($core_width - $west_width - $east_width - $column_count * $macro_width) / ($column_count - 1)}]
  set column_gap [expr {$site_width * floor($column_gap / $site_width)}]
  set columns_width [expr {$column_count * $macro_width + ($column_count - 1) * $column_gap}]
  set east_width [expr {$core_width - $west_width - $columns_width}]
  puts [format "FLOORPLAN east units %.0f um2, column gap %.2f um" $east_units_area $column_gap]
}

puts "FLOORPLAN channels $channel_count columns $column_count macros [llength $macro_insts]"
puts [format "FLOORPLAN cell area %.0f um2, scan growth %.0f um2 (%d flops), planned with growth %.0f um2" \
  $cell_area $scan_area $flop_count $planned_cell_area]
puts [format "FLOORPLAN macro area %.0f um2, core area %.0f um2, planned utilization %.1f %% (target %.0f +/- %.0f)" \
  $macro_area $core_area [expr {100 * $planned_utilization}] [expr {100 * $target_utilization}] \
  [expr {100 * $utilization_window}]]
puts [format "FLOORPLAN core %.2f x %.2f um, band %.2f um, west %.2f um, columns %.2f um, east %.2f um" \
  $core_width $core_height $band_height $west_width $columns_width $east_width]

if {abs($planned_utilization - $target_utilization) > $utilization_window} {
  puts "FLOORPLAN FAIL: the netlist no longer fits the frozen outline at the target utilization"
  exit 1
}
if {$band_height < $min_band_height || $east_width < $min_east_region || $middle_row_gap < $min_middle_row_gap} {
  puts "FLOORPLAN FAIL: the outline leaves no room for the bands or the east region"
  exit 1
}

# ----------------------------------------------------------------
# Die, rows and tracks
# ----------------------------------------------------------------
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $core_margin_x}]
set die_ury  [expr {$core_ury + $core_margin_y}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ----------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------
# Row 1 holds half 0 of the north lanes on the north edge, row 2 their
# half 1, row 3 half 0 of the south lanes and row 4 their half 1 on the
# south edge. Pins lie on the macro's south edge in R0.
set row_y(1) [expr {$core_ury - $macro_height}]
set row_y(4) $core_lly
set row_y(3) [expr {$core_lly + $macro_height + $band_height}]
set row_y(2) [expr {$row_y(3) + $macro_height + $middle_row_gap}]
foreach row {1 2 3 4} {
  set row_y($row) [expr {0.005 * round($row_y($row) / 0.005)}]
}
set row_orient(1) R0
set row_orient(2) MX
set row_orient(3) R0
set row_orient(4) MX

for {set lane 0} {$lane < $channel_count} {incr lane} {
  set column [expr {$lane % $column_count}]
  set south  [expr {$lane >= $column_count}]
  set x [expr {$core_llx + $west_width + $column * ($macro_width + $column_gap)}]
  set x [expr {$site_width * round($x / $site_width)}]
  foreach half {0 1} {
    set row [expr {1 + $half + 2 * $south}]
    set inst $macro_of($lane,$half)
    place_macro -macro_name [$inst getName] -location [list $x $row_y($row)] \
      -orientation $row_orient($row) -exact
    $inst setPlacementStatus FIRM
    set column_x($column) $x
    set occupied($row,$column) 1
  }
}

# Macros lie inside the core and apart
foreach inst $macro_insts {
  set box [$inst getBBox]
  if {[$box xMin] < $core_llx * $dbu || [$box yMin] < $core_lly * $dbu - 1 ||
      [$box xMax] > $core_urx * $dbu || [$box yMax] > $core_ury * $dbu + 1} {
    puts "FLOORPLAN FAIL: macro [$inst getName] leaves the core"
    exit 1
  }
  foreach other $macro_insts {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      puts "FLOORPLAN FAIL: macros [$inst getName] and [$other getName] overlap"
      exit 1
    }
  }
}

# ----------------------------------------------------------------
# Rows, halos and column gaps
# ----------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc add_hard_blockage {block dbu x1 y1 x2 y2} {
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

# Pin side keep-out leaves the macro's Metal2 escapes to the router
foreach inst $macro_insts {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set y2 [expr {[$box yMin] / double($dbu)}]
    add_hard_blockage $block $dbu [expr {$x1 - $macro_keepout_overhang}] [expr {$y2 - $macro_pin_keepout}] \
      [expr {$x2 + $macro_keepout_overhang}] $y2
  } else {
    set y1 [expr {[$box yMax] / double($dbu)}]
    add_hard_blockage $block $dbu [expr {$x1 - $macro_keepout_overhang}] $y1 \
      [expr {$x2 + $macro_keepout_overhang}] [expr {$y1 + $macro_pin_keepout}]
  }
}

# Column gaps beside the macro rows carry the north-south routes and
# the clock trunk. In the bands they stay open to placement. Wide gaps
# keep only a channel of column_channel in their middle.
for {set column 0} {$column < $column_count - 1} {incr column} {
  set next [expr {$column + 1}]
  set x1 [expr {$column_x($column) + $macro_width}]
  set x2 $column_x($next)
  if {$column_channel > 0 && $column_channel < $x2 - $x1} {
    set middle [expr {($x1 + $x2) / 2.0}]
    set x1 [expr {$site_width * round(($middle - $column_channel / 2.0) / $site_width)}]
    set x2 [expr {$x1 + $column_channel}]
  }
  foreach row {1 2 3 4} {
    if {[info exists occupied($row,$column)] && [info exists occupied($row,$next)]} {
      add_hard_blockage $block $dbu $x1 $row_y($row) $x2 [expr {$row_y($row) + $macro_height}]
    }
  }
  if {[info exists occupied(2,$next)] && [info exists occupied(3,$next)]} {
    add_hard_blockage $block $dbu $x1 [expr {$row_y(3) + $macro_height}] $x2 $row_y(2)
  }
}

# Strip between rows 2 and 3
for {set column 0} {$column < $column_count} {incr column} {
  if {[info exists occupied(2,$column)] && [info exists occupied(3,$column)]} {
    add_hard_blockage $block $dbu $column_x($column) [expr {$row_y(3) + $macro_height}] \
      [expr {$column_x($column) + $macro_width}] $row_y(2)
  }
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------
# Pins are placed one by one on the die edge, in bus order from north
# to south, each group centred on its band.
set north_band_center [expr {$row_y(2) + $macro_height + $band_height / 2.0}]
set south_band_center [expr {$row_y(4) + $macro_height + $band_height / 2.0}]

proc place_side_pins {names x center pitch layer} {
  set y [expr {$center + $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  return $y
}

proc lane_pins {first last kind} {
  set names {}
  for {set lane $first} {$lane <= $last} {incr lane} {
    if {$kind eq "cor"} {
      lappend names "cor_valid\[$lane\]"
      for {set bit [expr {32 * $lane + 31}]} {$bit >= 32 * $lane} {incr bit -1} {
        lappend names "cor_data\[$bit\]"
      }
    } else {
      lappend names "win_valid\[$lane\]"
      foreach bus {win_delay win_doppler} {
        for {set bit [expr {24 * $lane + 23}]} {$bit >= 24 * $lane} {incr bit -1} {
          lappend names "$bus\[$bit\]"
        }
      }
    }
  }
  return $names
}

set north_last [expr {$column_count - 1}]
set south_last [expr {$channel_count - 1}]

place_side_pins [lane_pins 0 $north_last cor] 0 $north_band_center $side_pin_pitch $side_pin_layer
place_side_pins [lane_pins $column_count $south_last cor] 0 $south_band_center $side_pin_pitch $side_pin_layer

set stream_pins {dl_valid dl_first dl_last dl_ready}
for {set bit 63} {$bit >= 0} {incr bit -1} {
  lappend stream_pins "dl_data\[$bit\]"
}
place_side_pins [lane_pins 0 $north_last win] $die_urx $north_band_center $side_pin_pitch $side_pin_layer
set next_y [place_side_pins [lane_pins $column_count $south_last win] $die_urx $south_band_center \
  $side_pin_pitch $side_pin_layer]
set stream_center [expr {$next_y - $side_pin_pitch * ([llength $stream_pins] - 1) / 2.0}]
place_side_pins $stream_pins $die_urx $stream_center $side_pin_pitch $side_pin_layer

# The clock enters below the column gap nearest the middle of the block
set core_center_x [expr {($core_llx + $core_urx) / 2.0}]
set clock_gap_x 0
set best_distance 1e9
for {set column 0} {$column < $column_count - 1} {incr column} {
  set gap_x [expr {$column_x($column) + $macro_width + $column_gap / 2.0}]
  if {abs($gap_x - $core_center_x) < $best_distance} {
    set best_distance [expr {abs($gap_x - $core_center_x)}]
    set clock_gap_x $gap_x
  }
}
if {$column_count == 1} {
  set clock_gap_x [expr {$core_llx + $west_width / 2.0}]
}

proc place_south_pins {names center pitch layer} {
  set x [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

place_south_pins {rst_core_n clk_core} $clock_gap_x $south_pin_pitch $south_pin_layer
set east_region_x [expr {$core_urx - $east_width / 2.0}]
set test_pins {clk_dl rst_dl_n scan_en test_mode}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_south_pins $test_pins $east_region_x $south_pin_pitch $south_pin_layer

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "FLOORPLAN FAIL: port [$bterm getName] has no place on an edge"
    exit 1
  }
}

# ----------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------
# The flops are swapped before the grid is built, because the kit's
# scan replacement is known to crash once the grid exists.
source $flow_dir/scan_swap.tcl

# ----------------------------------------------------------------
# East units region
# ----------------------------------------------------------------
# The packer, the stream FIFO, the downlink and the window output
# registers are kept to the east region, next to their pins.
if {$east_region_spread} {
  set east_x1 [expr {$core_urx - $east_width}]
  set region [odb::dbRegion_create $block east_units]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($east_x1 * $dbu)}] [expr {round($core_lly * $dbu)}] \
    [expr {round($core_urx * $dbu)}] [expr {round($core_ury * $dbu)}]
  set group [odb::dbGroup_create $region east_units]
  set member_count 0
  foreach inst [$block getInsts] {
    if {[regexp $east_unit_pattern [$inst getName]]} {
      $group addInst $inst
      incr member_count
    }
  }
  puts [format "FLOORPLAN east region x %.2f to %.2f um, %d instances" $east_x1 $core_urx $member_count]
}

# ----------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core_grid -voltage_domains CORE -pins $block_supply_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $block_supply_layer -width $stripe_width \
  -pitch $stripe_pitch -offset $stripe_offset -extend_to_boundary
add_pdn_connect -grid core_grid -layers [list Metal1 $block_supply_layer]

# The macros' supply pins run upright on Metal4, so Metal5 straps
# cross them and join the TopMetal1 stripes above.
define_pdn_grid -macro -name sram_grid -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $block_supply_layer]

pdngen

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FLOORPLAN FAIL: supply $net is not connected: $message"
    exit 1
  }
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/floorplan.odb
write_def $layout_dir/floorplan.def
