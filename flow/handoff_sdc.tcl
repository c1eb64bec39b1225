# ----------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

proc handoff_fail {message} {
  puts "HANDOFF FAIL: $message"
  exit 1
}

set source_sdc $::env(HANDOFF_SOURCE)
set output_sdc $::env(HANDOFF_SDC)
set slack_file $::env(HANDOFF_SLACK)
set corner     $::env(HANDOFF_CORNER)
set def_file   $::env(HANDOFF_DEF)
set spef_file  $::env(HANDOFF_SPEF)
set corner_libs $::env(HANDOFF_LIBS)
foreach file [list $source_sdc $def_file $spef_file {*}$corner_libs] {
  if {![file exists $file]} {
    handoff_fail "$file is missing"
  }
}

# ----------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
foreach lib $corner_libs {
  read_liberty $lib
}
read_def $def_file

sta::redirect_string_begin
read_spef $spef_file
set spef_messages [sta::redirect_string_end]
puts -nonewline $spef_messages
if {[regexp {\[(WARNING|ERROR)} $spef_messages]} {
  handoff_fail "$spef_file does not annotate the layout cleanly"
}

# The project constraints count the port budgets from the clock tree,
# so they are read as after the tree was built.
set ::clock_tree_built 1

# ----------------------------------------------------------------
# Recorded constraint commands
# ----------------------------------------------------------------
# Each constraint command is wrapped so that the project constraints
# run unchanged while every call is kept with its arguments evaluated.
namespace eval handoff {
  variable depth   0
  variable records {}
}
set recorded_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense
  set_timing_derate set_max_transition set_max_capacitance set_max_fanout
  set_case_analysis set_disable_timing set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path group_path
}
foreach command $recorded_commands {
  if {[info commands ::$command] eq ""} {
    continue
  }
  rename ::$command ::handoff::sta_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    incr ::handoff::depth
    if {$::handoff::depth == 1} {
      lappend ::handoff::records [list COMMAND $args]
    }
    set code [catch {uplevel 1 [linsert $args 0 ::handoff::sta_COMMAND]} result options]
    incr ::handoff::depth -1
    return -options $options $result
  }]
}

# ----------------------------------------------------------------
# Plain SDC text of a recorded command
# ----------------------------------------------------------------
set design_name [current_design]
set limit_commands {set_max_transition set_max_capacitance set_max_fanout}

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> type]} {
    return $type
  }
  return ""
}

proc object_name {object} {
  if {[object_type $object] in {Clock LibertyCell LibertyPort LibertyLibrary}} {
    return [get_name $object]
  }
  return [get_full_name $object]
}

proc quote_word {word} {
  if {[regexp {^[-+\w.]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# A list of objects becomes one getter a type, with long lists folded
# eight names to a line.
proc format_word {command word} {
  if {$command in $::limit_commands && $word eq $::design_name} {
    return {[current_design]}
  }
  if {![string is list $word] || [llength $word] == 0} {
    return [quote_word $word]
  }
  set getters [dict create Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets \
                 LibertyCell get_lib_cells]
  set names [dict create]
  foreach item $word {
    set type [object_type $item]
    if {![dict exists $getters $type]} {
      return [quote_word $word]
    }
    dict lappend names $type [object_name $item]
  }
  set names [dict map {type list} $names {lsort -dictionary -unique $list}]
  set parts {}
  dict for {type list} $names {
    set getter [dict get $getters $type]
    if {[llength $list] <= 8} {
      lappend parts "\[$getter {[join $list { }]}\]"
    } else {
      set text "\[$getter \{"
      for {set i 0} {$i < [llength $list]} {incr i 8} {
        append text "\n    [join [lrange $list $i [expr {$i + 7}]] { }]"
      }
      append text "\n\}\]"
      lappend parts $text
    }
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

proc format_command {command words} {
  set text $command
  foreach word $words {
    append text " " [format_word $command $word]
  }
  return $text
}

# A port delay against a reference register becomes a plain number
# counted from the clock port. The timer adds the register's clock
# arrival to an input delay and takes it from an output delay, the
# late arrival for -max and the early one for -min.
proc port_delay_lines {command words} {
  set kept {}
  set reference ""
  set sides {}
  set edge rise
  set clock ""
  set value ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -reference_pin {
        incr i
        set reference [lindex $words $i]
        continue
      }
      -clock {
        lappend kept $word [lindex $words [incr i]]
        set clock [lindex $words $i]
        continue
      }
      -max - -min {
        lappend sides [string range $word 1 end]
        continue
      }
      -clock_fall {
        set edge fall
      }
    }
    if {$value eq "" && [string is double -strict $word]} {
      set value $word
      lappend kept @VALUE@
      continue
    }
    lappend kept $word
  }
  if {$reference eq ""} {
    return [list [list text [format_command $command $words]]]
  }
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set clock_name [object_name [lindex [get_clocks $clock] 0]]
  set lines {}
  foreach side $sides {
    lappend lines [list delay $command $kept $side $value $reference $edge $clock_name]
  }
  return $lines
}

proc record_lines {record} {
  lassign $record command words
  if {$command in {set_input_delay set_output_delay}} {
    return [port_delay_lines $command $words]
  }
  set lines [list [list text [format_command $command $words]]]
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $words} {
    lappend lines [list bound $words]
  }
  # The layout has its clock tree, so every clock is propagated.
  if {$command eq "create_clock"} {
    set name [lindex $words [expr {[lsearch -exact $words -name] + 1}]]
    lappend lines [list text "set_propagated_clock \[get_clocks {$name}\]"]
  }
  return $lines
}

# ----------------------------------------------------------------
# Project constraints, one command at a time
# ----------------------------------------------------------------
# Comments stay where they stand, so every exception keeps its written
# reason. A comment right above a command that sets no constraint goes
# with that command.
set stream [open $source_sdc]
set source_lines [split [read $stream] \n]
close $stream

set output  {}
set pending {}
set partial ""
set banner  1
foreach line $source_lines {
  if {$partial eq ""} {
    set trimmed [string trim $line]
    if {$banner && [string match #* $trimmed]} {
      continue
    }
    set banner 0
    if {$trimmed eq "" || [string match #* $trimmed]} {
      lappend pending $line
      continue
    }
  }
  append partial $line \n
  if {![info complete $partial]} {
    continue
  }

  set ::handoff::records {}
  sta::redirect_string_begin
  set code [catch {uplevel #0 $partial} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$code != 0} {
    handoff_fail "$source_sdc stops at '[string trim $partial]': $message"
  }
  if {[regexp {\[(WARNING|ERROR)} $messages]} {
    handoff_fail "$source_sdc does not read cleanly at '[string trim $partial]'"
  }
  set partial ""

  if {[llength $::handoff::records] == 0} {
    while {[llength $pending] && [string match #* [string trim [lindex $pending end]]]} {
      set pending [lrange $pending 0 end-1]
    }
    continue
  }
  lappend output {*}[lmap line $pending {list text $line}]
  set pending {}
  foreach record $::handoff::records {
    lappend output {*}[record_lines $record]
  }
}
if {$partial ne ""} {
  handoff_fail "$source_sdc ends inside a command"
}

# ----------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------
set references [dict create]
foreach item $output {
  if {[lindex $item 0] ne "delay"} {
    continue
  }
  lassign $item kind command kept side value reference edge clock_name
  set clock [lindex [get_clocks $clock_name] 0]
  if {[lindex [$clock waveform] 0] != 0} {
    handoff_fail "clock $clock_name does not rise at time 0, which the port delays assume"
  }
  set arrival [get_property $reference arrival_${side}_$edge]
  if {![string is double -strict $arrival]} {
    handoff_fail "no $side arrival of $clock_name at [get_full_name $reference]"
  }
  dict set references $clock_name [get_full_name $reference] $side $arrival
}
if {[dict size $references] == 0} {
  handoff_fail "$source_sdc sets no port delay against a reference register"
}

# ----------------------------------------------------------------
# Crossing bounds on output ports
# ----------------------------------------------------------------
# A bound that ignores clock latency ignores the reference register's
# arrival too, so an output budget under it counts from the registers'
# clock. An output that the crossing reaches keeps that budget through
# a bound of its own, less the late arrival.
proc clock_names {words option} {
  set at [lsearch -exact $words $option]
  if {$at < 0} {
    return {}
  }
  set objects [lindex $words $at+1]
  if {[lsort -unique [lmap object $objects {object_type $object}]] ne "Clock"} {
    return {}
  }
  return [lmap object $objects {object_name $object}]
}

set port_bounds [dict create]
for {set index 0} {$index < [llength $output]} {incr index} {
  set item [lindex $output $index]
  if {[lindex $item 0] ne "bound"} {
    continue
  }
  set words [lindex $item 1]
  set from_clocks [clock_names $words -from]
  set to_clocks   [clock_names $words -to]
  set bound [lsearch -inline -regexp $words {^[0-9.]+$}]
  set lines {}
  foreach delay $output {
    lassign $delay kind command kept side value reference edge clock_name
    if {$kind ne "delay" || $command ne "set_output_delay" || $side ne "max" || $clock_name ni $to_clocks} {
      continue
    }
    set ports [lsearch -inline -regexp $kept {_p_Port$}]
    set reached {}
    foreach from $from_clocks {
      foreach path [find_timing_paths -from [get_clocks $from] -to $ports -path_delay max \
                      -group_path_count [llength $ports] -endpoint_path_count 1] {
        lappend reached [get_ports [get_full_name [get_property $path endpoint]]]
      }
      if {[llength $reached] == 0} {
        continue
      }
      set arrival [dict get $references $clock_name [get_full_name $reference] max]
      set number  [format %.4f [expr {$bound - $arrival}]]
      lappend lines "# Outputs that this crossing reaches, with the budget counted from the registers' clock"
      lappend lines [format_command set_max_delay [list $number -ignore_clock_latency \
        -from [get_clocks $from] -to [lsort -unique $reached]]]
    }
  }
  dict set port_bounds $index $lines
}

# ----------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------
set mode [file rootname [file tail $source_sdc]]
set stream [open $output_sdc w]
puts $stream "# ----------------------------------------------------------------"
puts $stream "# [file tail $output_sdc]  Hand-off constraints, $corner corner"
puts $stream "# ----------------------------------------------------------------"
puts $stream ""
puts $stream "# Generated by flow/handoff_sdc.tcl from $source_sdc on"
puts $stream "# [file tail $def_file] of [file dirname $def_file] with its $corner parasitics."
puts $stream "# Port delays count from the clock ports. They are the budgets of the"
puts $stream "# project constraints with the clock arrival at the register nearest"
puts $stream "# the mean arrival of its clock added to inputs and taken from outputs,"
puts $stream "# late for -max and early for -min, as measured on this layout:"
puts $stream [format "#   %-10s %10s %10s  %s" clock late_ns early_ns register]
dict for {clock_name pins} $references {
  dict for {pin sides} $pins {
    set late  [expr {[dict exists $sides max] ? [dict get $sides max] : "-"}]
    set early [expr {[dict exists $sides min] ? [dict get $sides min] : "-"}]
    foreach name {late early} {
      if {[set $name] ne "-"} {
        set $name [format %.4f [set $name]]
      }
    }
    puts $stream [format "#   %-10s %10s %10s  %s" $clock_name $late $early $pin]
  }
}
puts $stream ""
set last_blank 1
set index -1
foreach item $output {
  incr index
  if {[lindex $item 0] eq "bound"} {
    foreach line [dict get $port_bounds $index] {
      puts $stream $line
    }
    continue
  }
  if {[lindex $item 0] eq "text"} {
    set line [lindex $item 1]
  } else {
    lassign $item kind command kept side value reference edge clock_name
    set arrival [dict get $references $clock_name [get_full_name $reference] $side]
    set sign   [expr {$command eq "set_input_delay" ? 1 : -1}]
    set number [format %.4f [expr {$value + $sign * $arrival}]]
    set at [lsearch -exact $kept @VALUE@]
    set line [format_command $command [lreplace $kept $at $at -$side $number]]
  }
  set blank [expr {[string trim $line] eq ""}]
  if {$blank && $last_blank} {
    continue
  }
  puts $stream $line
  set last_blank $blank
}
close $stream

# ----------------------------------------------------------------
# Port slack under the project constraints
# ----------------------------------------------------------------
# The view check reads the hand-off file on the netlist and must find
# the same slack at every port.
set stream [open $slack_file w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  puts $stream [format "%-24s %12s %12s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $stream
report_worst_slack -max
report_worst_slack -min
puts "HANDOFF PASS: $output_sdc written from $source_sdc"
