# ----------------------------------------------------------------
# views_check.tcl  Read-back check of one revision's hand-off views
# ----------------------------------------------------------------

set check_dir [file dirname [file normalize [info script]]]
source $check_dir/../flow/settings.tcl

set failures 0

proc check_fail {message} {
  puts "CHECK FAIL: $message"
  incr ::failures
}

proc check_stop {message} {
  puts "CHECK FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    check_stop "$path is missing"
  }
  return $path
}

proc check_end {part} {
  if {$::failures != 0} {
    puts "CHECK FAIL: $::failures faults in the $part part"
    exit 1
  }
  puts "CHECK PASS: $part part of [file normalize $::view_dir]"
  exit 0
}

# Runs a reader and fails on any warning or error that it reports
proc read_cleanly {what script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code != 0} {
    check_stop "$what does not read: $message"
  }
  if {[regexp {\[?(WARNING|ERROR|Warning|Error)} $messages]} {
    check_fail "$what reads with warnings"
  }
}

proc lef_signal_pins {lef_file} {
  set stream [open $lef_file]
  set pins {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && $name ni {VDD VSS}} {
      lappend pins $name
    }
  }
  close $stream
  return $pins
}

set view_dir $::env(VIEWS_DIR)
set part     $::env(VIEWS_CHECK_PART)
need_file $view_dir

# ----------------------------------------------------------------
# Abstract against the final layout
# ----------------------------------------------------------------
if {$part eq "abstract"} {
  set lef_file [need_file $view_dir/ddmc.lef]
  set def_file [need_file $::env(VIEWS_DEF)]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $sram_lef
  read_cleanly $lef_file {read_lef $lef_file}
  read_def $def_file

  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $design_name]
  if {$master eq "NULL"} {
    check_stop "$lef_file has no macro $design_name"
  }
  set die [$block getDieArea]
  set width  [expr {[$die xMax] - [$die xMin]}]
  set height [expr {[$die yMax] - [$die yMin]}]
  if {[$master getWidth] != $width || [$master getHeight] != $height} {
    check_fail [format "abstract is %.3f x %.3f um, the layout %.3f x %.3f um" \
      [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]
  }

  # Side, layers and box of a pin's shapes in block coordinates
  proc shape_summary {boxes width height} {
    set sides {}
    set layers {}
    set outline {}
    foreach {layer x0 y0 x1 y1} $boxes {
      if {$x0 == 0} {
        lappend sides west
      } elseif {$x1 == $width} {
        lappend sides east
      } elseif {$y0 == 0} {
        lappend sides south
      } elseif {$y1 == $height} {
        lappend sides north
      } else {
        lappend sides inside
      }
      lappend layers $layer
      lappend outline [list $x0 $y0 $x1 $y1]
    }
    return [list [lsort -unique $sides] [lsort -unique $layers] [lsort $outline]]
  }

  set x_origin [$die xMin]
  set y_origin [$die yMin]
  set layout_pins [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [[$box getTechLayer] getName] \
          [expr {[$box xMin] - $x_origin}] [expr {[$box yMin] - $y_origin}] \
          [expr {[$box xMax] - $x_origin}] [expr {[$box yMax] - $y_origin}]
      }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] \
      {*}[shape_summary $boxes $width $height]]
  }
  set view_pins [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} {
          continue
        }
        lappend boxes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    dict set view_pins [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] \
      {*}[shape_summary $boxes $width $height]]
  }

  set signal_count 0
  dict for {name layout} $layout_pins {
    lassign $layout type direction sides layers outline
    if {![dict exists $view_pins $name]} {
      check_fail "pin $name of the layout is missing from the LEF"
      continue
    }
    lassign [dict get $view_pins $name] view_type view_direction view_sides view_layers view_outline
    if {$type in {POWER GROUND}} {
      # Supply pins are the stripes, whose shapes the abstract merges.
      if {$view_type ne $type || $view_layers ne $block_supply_layer} {
        check_fail "supply pin $name is $view_type on $view_layers in the LEF, $type on $block_supply_layer expected"
      }
      continue
    }
    incr signal_count
    if {$view_direction ne $direction} {
      check_fail "pin $name is $view_direction in the LEF and $direction in the layout"
    }
    if {$view_sides ne $sides} {
      check_fail "pin $name is on side $view_sides in the LEF and $sides in the layout"
    }
    if {$view_layers ne $layers} {
      check_fail "pin $name is on $view_layers in the LEF and $layers in the layout"
    }
    if {$view_sides eq $sides && $view_layers eq $layers && $view_outline ne $outline} {
      check_fail "pin $name has shapes $view_outline in the LEF and $outline in the layout"
    }
  }
  dict for {name view} $view_pins {
    if {![dict exists $layout_pins $name]} {
      check_fail "pin $name of the LEF is not in the layout"
    }
  }
  puts "CHECK abstract: $signal_count signal pins and [expr {[dict size $layout_pins] - $signal_count}] supply pins compared"
  check_end abstract
}

# ----------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------
# Every signal port needs an arc at every corner. A port that case
# analysis holds constant in functional mode has none by design, and a
# clock port counts as the related pin of the arcs of others.
if {$part eq "models"} {
  set lef_pins [lef_signal_pins [need_file $view_dir/ddmc.lef]]

  # Ports that functional mode holds constant, found on the netlist
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty [need_file $lib]
  }
  set netlist  [need_file $view_dir/ddmc.v]
  set sdc_file [need_file $view_dir/ddmc_func_slow.sdc]
  read_cleanly $netlist {
    read_verilog $netlist
    link_design $design_name
  }
  read_cleanly $sdc_file {read_sdc $sdc_file}
  set constants {}
  foreach port [get_ports *] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      lappend constants [get_full_name $port]
    }
  }

  set check_types {setup_rising setup_falling hold_rising hold_falling recovery_rising recovery_falling
                   removal_rising removal_falling non_seq_setup_rising non_seq_hold_rising}
  set output_types {rising_edge falling_edge combinational combinational_rise combinational_fall
                    three_state_enable three_state_disable}
  foreach corner {slow typ fast} {
    set lib_file [need_file $view_dir/ddmc_$corner.lib]
    read_cleanly $lib_file {read_liberty $lib_file}

    set stream [open $lib_file]
    set depth 0
    set pin ""
    set pin_depth -1
    set in_timing 0
    set timing_depth -1
    array unset direction
    array unset types
    array unset is_clock
    array unset related
    foreach line [split [read $stream] \n] {
      if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> name]} {
        set pin $name
        set pin_depth $depth
        set types($pin) {}
      } elseif {$pin ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set in_timing 1
        set timing_depth $depth
        set timing_type combinational
        set timing_related ""
      } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> value] && !$in_timing} {
        set direction($pin) $value
      } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
        set is_clock($pin) 1
      } elseif {$in_timing && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> value]} {
        set timing_type $value
      } elseif {$in_timing && [regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> value]} {
        set timing_related $value
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$in_timing && $depth <= $timing_depth} {
        lappend types($pin) $timing_type
        if {$timing_type in {combinational combinational_rise combinational_fall}} {
          foreach from $timing_related {
            lappend related($from) $pin
          }
        }
        set in_timing 0
      }
      if {$pin ne "" && $depth <= $pin_depth} {
        set pin ""
      }
    }
    close $stream
    if {$depth != 0} {
      check_fail "$lib_file has unbalanced braces"
    }

    set checked 0
    foreach name $lef_pins {
      if {![info exists direction($name)]} {
        check_fail "port $name has no pin in $lib_file"
        continue
      }
      if {[info exists is_clock($name)] || $name in $constants} {
        continue
      }
      incr checked
      set wanted [expr {$direction($name) eq "input" ? $check_types : $output_types}]
      set found 0
      foreach type $types($name) {
        if {$type in $wanted} {
          incr found
        }
      }
      if {$found == 0 && ![info exists related($name)]} {
        check_fail "$direction($name) $name has no timing arc in $lib_file"
      }
    }
    foreach name [array names direction] {
      if {$name ni $lef_pins && $name ni {VDD VSS}} {
        check_fail "pin $name of $lib_file is not a port of the abstract"
      }
    }
    puts "CHECK models: $corner model has arcs on $checked ports, [llength $constants] held constant in functional mode ($constants)"
  }
  check_end models
}

# ----------------------------------------------------------------
# Netlist, parasitics and hand-off constraints at one corner
# ----------------------------------------------------------------
if {$part eq "timing"} {
  set mode   $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set netlist   [need_file $view_dir/ddmc.v]
  set spef_file [need_file $view_dir/ddmc_$::env(VIEWS_SPEF_CORNER).spef]
  set sdc_file  [need_file $view_dir/ddmc_${mode}_$corner.sdc]
  set slack_file [need_file $::env(VIEWS_SLACK)]
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty [need_file $lib]
  }

  # Netlist linked against the kit and macro models alone
  read_cleanly $netlist {
    read_verilog $netlist
    link_design $design_name
  }
  set unresolved 0
  foreach instance [get_cells *] {
    if {[get_property $instance is_hierarchical] || [get_property $instance liberty_cell] in {"" NULL}} {
      incr unresolved
      if {$unresolved <= 5} {
        check_fail "instance [get_full_name $instance] of [get_property $instance ref_name] is unresolved"
      }
    }
  }
  if {$unresolved != 0} {
    check_fail "$unresolved instances of $netlist have no cell model"
  }
  puts "CHECK timing: [llength [get_cells *]] instances of $netlist linked"

  read_cleanly $spef_file {read_spef $spef_file}

  # The hand-off constraints must stand alone: no sourced file, no
  # procedure and no variable.
  set stream [open $sdc_file]
  set number 0
  set constants {}
  foreach line [split [read $stream] \n] {
    incr number
    set text [string trim $line]
    if {[string match #* $text]} {
      continue
    }
    if {[regexp {^(source|proc|set|foreach|if|namespace|package)\s} $text -> word]} {
      check_fail "$sdc_file line $number runs '$word', which a stand-alone file must not"
    }
    if {[regexp {\$[A-Za-z_:]} $text] || [regexp {at_mean_arrival|mean_clock_arrival|-reference_pin} $text]} {
      check_fail "$sdc_file line $number depends on the project: $text"
    }
    if {[regexp {^set_clock_uncertainty\s+-(setup|hold)\s+(\S+)} $text -> side value]} {
      set uncertainty($side) $value
    }
    if {[regexp {^set_max_transition\s+(\S+)} $text -> value]} {
      set max_transition $value
    }
    if {[regexp {^set_case_analysis\s+\S+\s+\[get_ports\s+\{([^\}]*)\}\]} $text -> names]} {
      lappend constants {*}$names
    }
  }
  close $stream
  set commands_before [info commands]
  read_cleanly $sdc_file {read_sdc $sdc_file}
  foreach command [info commands] {
    if {$command ni $commands_before && ![string match _*_p_* $command]} {
      check_fail "$sdc_file defines command $command"
    }
  }

  # Written limits against the revision's targets
  foreach {side limit} [list setup $::env(VIEWS_SETUP_UNCERTAINTY) hold $::env(VIEWS_HOLD_UNCERTAINTY)] {
    if {![info exists uncertainty($side)]} {
      check_fail "$sdc_file sets no $side uncertainty"
    } elseif {$uncertainty($side) < $limit - 1e-9} {
      check_fail "$sdc_file has $side uncertainty $uncertainty($side) ns, below the target $limit ns"
    }
  }
  if {![info exists max_transition]} {
    check_fail "$sdc_file sets no maximum transition"
  } elseif {$max_transition > $::env(VIEWS_MAX_TRANSITION) + 1e-9} {
    check_fail "$sdc_file has maximum transition $max_transition ns, over the target $::env(VIEWS_MAX_TRANSITION) ns"
  }

  # Port slack against the project constraints on the final layout.
  # A port held by case analysis has no meaningful slack, and the timers
  # disagree on what they print for it.
  set stream [open $slack_file]
  set compared 0
  set worst 0.0
  foreach line [split [read $stream] \n] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line name project_max project_min
    if {$name in $constants} {
      continue
    }
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      check_fail "port $name of the layout is not in $netlist"
      continue
    }
    foreach side {max min} project [list $project_max $project_min] {
      set slack [get_property $port slack_$side]
      if {$project eq $slack} {
        incr compared
        continue
      }
      if {![string is double -strict $project] || ![string is double -strict $slack]
          || [string is double -strict $project] && abs($project) > 1e20} {
        if {$project ne $slack} {
          check_fail "port $name $side slack is $slack here and $project with the project constraints"
        }
        continue
      }
      set difference [expr {abs($slack - $project)}]
      set worst [expr {max($worst, $difference)}]
      if {$difference > 0.0005} {
        check_fail [format "port %s %s slack is %.4f ns here and %.4f ns with the project constraints" \
          $name $side $slack $project]
      }
      incr compared
    }
  }
  close $stream
  if {$compared == 0} {
    check_fail "$slack_file holds no port slack"
  }
  puts [format "CHECK timing: %d port slacks of %s at %s within %.4f ns of the project constraints, %d ports held by case analysis" \
    $compared $mode $corner $worst [llength $constants]]
  check_end "timing $mode $corner"
}

check_stop "part $part is none of abstract, models and timing"
