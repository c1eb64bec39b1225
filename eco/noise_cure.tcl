# ----------------------------------------------------------------
# noise_cure.tcl  Metal-only reroute of nets over the noise limit
# ----------------------------------------------------------------

set eco_dir  [file dirname [file normalize [info script]]]
set flow_dir [file normalize $eco_dir/../flow]
source $flow_dir/settings.tcl
set start_dir  $::env(CURE_START_DIR)
set layout_dir $::env(CURE_DIR)
set net_file   $::env(CURE_NETS)
set report_dir $layout_dir/reports
file mkdir $report_dir

proc cure_fail {message} {
  puts "CURE FAIL: $message"
  exit 1
}

# ----------------------------------------------------------------
# Rule
# ----------------------------------------------------------------
# Three times the least spacing keeps the next track free on both sides
# of a rerouted wire on Metal2 to Metal5 (pitch 0.48 um or 0.42 um,
# wires 0.2 um wide), so no neighbour runs closer than two tracks.
set cure_spacing "*3"
set cure_rule    noise_space

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
read_db $start_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set cure_nets {}
set handle [open $net_file]
foreach line [split [read $handle] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    cure_fail "net $name of $net_file is not in the layout"
  }
  lappend cure_nets $net
}
close $handle
puts "CURE [llength $cure_nets] nets to reroute with spacing $cure_spacing"

set base_count 0
foreach inst [$block getInsts] {
  incr base_count
  set base_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------
if {[llength $cure_nets]} {
  create_ndr -name $cure_rule -spacing $cure_spacing
  foreach net $cure_nets {
    assign_ndr -ndr $cure_rule -net [$net getName]
  }
  global_route -start_incremental
  foreach net $cure_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/cure_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer
  if {[file size $report_dir/cure_route_drc.rpt] != 0} {
    cure_fail "the router left markers in $report_dir/cure_route_drc.rpt"
  }
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------
# The netlist is frozen, so an antenna violation cannot take a diode.
set antenna_count [check_antennas -report_file $report_dir/cure_antenna.rpt]
if {$antenna_count != 0} {
  cure_fail "$antenna_count antenna violations on the rerouted wires"
}
if {[llength [$block getInsts]] != $base_count} {
  cure_fail "the instance count changed from $base_count to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base_place($name)] ||
      $base_place($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    cure_fail "cell $name was added, changed or moved"
  }
}
set wiring_faults [check_wiring]
if {$wiring_faults != 0} {
  cure_fail "$wiring_faults wiring faults"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    cure_fail "supply $net is not connected: $message"
  }
}

# ----------------------------------------------------------------
# Database
# ----------------------------------------------------------------
write_db  $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $filler_masters $layout_dir/final.v
puts "CURE PASS: [llength $cure_nets] nets rerouted, cells unchanged"
