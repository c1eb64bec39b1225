# ----------------------------------------------------------------
# views.tcl  Abstract, parasitics, timing models and hand-off notes
# ----------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set layout_dir $::env(VIEW_LAYOUT)
set view_dir   $::env(VIEW_DIR)
set step       $::env(VIEW_STEP)
file mkdir $view_dir

proc views_fail {message} {
  puts "VIEWS FAIL: $message"
  exit 1
}

proc sha256 {file} {
  return [lindex [exec sha256sum $file] 0]
}

set rules_file $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------
# Abstract and parasitics
# ----------------------------------------------------------------
# The platform ships one set of extraction rules, so the slow and the
# fast parasitics are the same extraction under the corners' names.
if {$step eq "abstract"} {
  read_db $layout_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/ddmc.lef

  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $rules_file
  write_spef $view_dir/ddmc_slow.spef
  file copy -force $view_dir/ddmc_slow.spef $view_dir/ddmc_fast.spef
  exit 0
}

# ----------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------
if {$step eq "model"} {
  set corner $::env(VIEW_CORNER)
  foreach lib $::env(VIEW_LIBS) {
    if {![file exists $lib]} {
      views_fail "$lib of corner $corner is missing"
    }
    read_liberty $lib
  }

  read_db $layout_dir/final.odb
  set ::env(LAYOUT_SDC) $::env(VIEW_SDC)
  set ::clock_tree_built 1
  source $flow_dir/read_constraints.tcl
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -for_timing -ext_model_file $rules_file

  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ddmc_$corner -cell_name ddmc $view_dir/ddmc_$corner.lib
  exit 0
}

# ----------------------------------------------------------------
# Sign-off report and its summary
# ----------------------------------------------------------------
# The report must be of this very layout: the DEF that its
# configuration names must have had the hash of the folder's final DEF,
# or the views would carry another run.
if {$step eq "summary"} {
  package require json
  set report_file $::env(VIEW_REPORT)
  set stream [open $report_file]
  set report [json::json2dict [read $stream]]
  close $stream
  foreach key {name version verdict checks figures inputs} {
    if {![dict exists $report $key]} {
      views_fail "$report_file has no '$key'"
    }
  }

  set def_hash [sha256 $layout_dir/final.def]
  set def_key  $::env(VIEW_SIGNED_DEF)
  if {![dict exists $report inputs $def_key]} {
    views_fail "$report_file lists no input $def_key"
  }
  if {[dict get $report inputs $def_key] ne $def_hash} {
    views_fail "$report_file was run on another $def_key than $layout_dir/final.def (sha256 $def_hash)"
  }
  set gds_note "not among the report's inputs"
  dict for {input hash} [dict get $report inputs] {
    if {$input eq "[file rootname $def_key].gds"} {
      set gds_note [expr {$hash eq [sha256 $layout_dir/final.gds] ? "the same file" : "a merge of the same DEF, not byte-equal"}]
    }
  }

  set stream [open $view_dir/signoff_summary.txt w]
  puts $stream "Sign-off report [dict get $report name] of block [dict get $report top]"
  puts $stream ""
  puts $stream [format "%-28s %s" "sign-off version" [dict get $report version]]
  puts $stream [format "%-28s %s" verdict [dict get $report verdict]]
  puts $stream [format "%-28s %s" "layout signed off" "$def_key (sha256 $def_hash)"]
  puts $stream [format "%-28s %s" "GDS of this folder" $gds_note]
  puts $stream [format "%-28s %s" "checks not run" [expr {[llength [dict get $report not_run]] ? [dict get $report not_run] : "none"}]]
  puts $stream ""
  puts $stream "Checks"
  dict for {name check} [dict get $report checks] {
    puts $stream [format "  %-26s %s" $name [dict get $check status]]
  }
  puts $stream ""
  puts $stream "Figures"
  dict for {name value} [dict get $report figures] {
    puts $stream [format "  %-40s %s" $name $value]
  }
  close $stream
  file copy -force $report_file $view_dir/signoff_report.json
  puts "VIEWS summary of $report_file: verdict [dict get $report verdict] on $def_key"
  exit 0
}

# ----------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------
if {$step eq "manifest"} {
  set revision $::env(VIEW_REVISION)
  set contents [dict create \
    ddmc.gds             "layout, cells and macros merged" \
    ddmc.lef             "abstract: pins, obstructions and the TopMetal1 supply pins" \
    ddmc.v               "final netlist, fill cells left out" \
    ddmc_slow.spef       "parasitics for the slow and typical corners" \
    ddmc_fast.spef       "parasitics for the fast corner, the same extraction as the slow file" \
    ddmc_slow.lib        "timing model at 1.08 V and 125 C" \
    ddmc_typ.lib         "timing model at 1.20 V and 25 C" \
    ddmc_fast.lib        "timing model at 1.32 V and -40 C" \
    signoff_report.json  "sign-off report of this layout" \
    signoff_summary.txt  "verdict, checks and figures of the sign-off report" \
    hold_share.rpt       "hold buffer share of the cell area" \
    eco_changes.rpt      "cells added, resized and moved by the ECO against their caps" \
    wiring_changes.rpt   "nets rerouted by the noise cure, targets and moved neighbours"]
  foreach mode {func shift} {
    foreach corner {slow typ fast} {
      dict set contents ddmc_${mode}_$corner.sdc "$mode mode constraints with port delays for the $corner corner"
    }
  }

  set commit [exec git rev-parse --short HEAD]
  if {[catch {exec git diff --quiet HEAD -- rtl flow constraints eco signoff}]} {
    append commit " with uncommitted changes to the layout sources"
  }
  set revision_names {
    base   "base revision (engineering model)"
    eco    "flight revision (late change ECO)"
    si     "base revision, metal-only noise cure"
    eco_si "flight revision, metal-only noise cure"
    grade  "140 MHz speed grade"
  }
  if {![dict exists $revision_names $revision]} {
    views_fail "unknown revision $revision"
  }
  set revision_text [dict get $revision_names $revision]

  set stream [open $view_dir/README.txt w]
  puts $stream "ddmc hand-off views, $revision_text"
  puts $stream ""
  puts $stream "Made by make views-$revision from $layout_dir at commit $commit."
  puts $stream "The slow and fast SPEF files are one nominal extraction, since the"
  puts $stream "platform has only one set of rules, and the corners differ only in"
  puts $stream "their cell models. Each timing model was written in a session with"
  puts $stream "its own corner alone. The constraints stand alone. Their port delays"
  puts $stream "are plain numbers counted from the clock ports, so each corner has"
  puts $stream "its own file."
  puts $stream ""
  foreach path [glob -nocomplain -directory $view_dir *] {
    set file [file tail $path]
    if {$file ni $::env(VIEW_FILES) && $file ni {README.txt SHA256SUMS}} {
      file delete $path
      puts "VIEWS removed $file, which is no longer a view"
    }
  }
  set sums [open $view_dir/SHA256SUMS w]
  foreach file $::env(VIEW_FILES) {
    if {![file exists $view_dir/$file]} {
      views_fail "$view_dir/$file is missing"
    }
    set hash [sha256 $view_dir/$file]
    puts $sums "$hash  $file"
    set text [expr {[dict exists $contents $file] ? [dict get $contents $file] : ""}]
    puts $stream [format "%-22s %12d  %s" $file [file size $view_dir/$file] $text]
  }
  close $sums
  puts $stream ""
  puts $stream "SHA256SUMS holds the sha256 of every file (sha256sum -c SHA256SUMS)."
  close $stream
  puts "VIEWS manifest of $view_dir written"
  exit 0
}

views_fail "step $step is none of abstract, model, summary and manifest"
