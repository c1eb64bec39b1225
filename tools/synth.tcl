# ----------------------------------------------------------------
# synth.tcl  Synthesis of the ddmc block
# ----------------------------------------------------------------

# Settings as NAME=value words, else from the environment
set settings [dict create \
    FILES        [expr {[info exists ::env(SYNTH_FILES)]  ? $::env(SYNTH_FILES)  : ""}] \
    SDC          [expr {[info exists ::env(SYNTH_SDC)]    ? $::env(SYNTH_SDC)    : "constraints/ddmc_func.sdc"}] \
    OUT          [expr {[info exists ::env(SYNTH_OUT)]    ? $::env(SYNTH_OUT)    : "build/ddmc/synth"}] \
    NUM_CHANNELS [expr {[info exists ::env(NUM_CHANNELS)] ? $::env(NUM_CHANNELS) : ""}] \
    DEFINES      [expr {[info exists ::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : ""}] \
    THREADS      [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]]
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> name value] || ![dict exists $settings $name]} {
        error "synth.tcl: unknown setting '$word'"
    }
    dict set settings $name $value
}
foreach {name value} $settings { set $name $value }
if {$FILES eq ""} { error "synth.tcl: no RTL files given (FILES)" }
file mkdir $OUT

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $THREADS

# ----------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------
# The standard cells come first, since the first library sets the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# The technology LEF gives the wires, so that no wire load model is used
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
flow_source $platform/setRC.tcl

# Scan insertion later swaps each plain flop for its scan twin, so synthesis maps no scan flop.
# Latches have no scan twin, and the lockup latches are placed with the chains.
# Delay cells are left to hold repair, and the block has no three-state bus.
# The gate without a test enable, the bus keeper and dfrbp_2 are barred as in the layout flow,
# so that the layout never has to replace a cell that synthesis chose.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh* sg13g2_dll*
    sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn*
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------
# Design
# ----------------------------------------------------------------
set read_options {}
foreach define $DEFINES { lappend read_options -define $define }
if {$NUM_CHANNELS ne ""} { lappend read_options -parameter NUM_CHANNELS=$NUM_CHANNELS }
read_rtl -top ddmc {*}$read_options {*}$FILES

set_reset_inputs {rst_core_n rst_dl_n}

# Registers keep their names and stored values, so that the sign-off register check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules for the cell count. Each place is built with the times of the whole design,
# since optimisation across the borders left a 24-bit sum of the tracker as a ripple chain 1.45 ns late.
set_keep_hierarchy -all -in_place

read_sdc -read_dir /opt/signoff $SDC

# The clock gates stand behind their wrapper, and one whose enable is constant would otherwise go
set unit_module [dict create "" ddmc]
foreach unit [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    set module [get_property $unit ref_name]
    dict set unit_module [get_full_name $unit] $module
    if {$module eq "ddmc_clock_gate"} { set_dont_touch $unit }
}

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------
synthesize -stages $OUT/stages

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------
report_results                           > $OUT/results.txt
report_estimate -path_count 4            > $OUT/estimate.txt
report_checks -path_count 20             > $OUT/paths.txt
report_checks -path_count 50 -format end > $OUT/endpoints.txt
report_cell_usage                        > $OUT/cell_usage.txt
report_check_types -violators            > $OUT/design_rules.txt
report_self_check                        > $OUT/self_check.txt

# ----------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------
# Logic cells are counted as the sign-off size check counts them, without buffers, ties and macros
set registers [dict create]
foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }
set counts [dict create]
foreach path [dict keys $unit_module] { dict set counts $path {0 0 0 0 0} }
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set cut  [string last / $name]
    set path [expr {$cut < 0 ? "" : [string range $name 0 $cut-1]}]
    set kind [expr {[get_property $cell is_macro] ? 4 :
                    [get_property $cell ref_name] in {sg13g2_tiehi sg13g2_tielo} ? 3 :
                    [get_property $cell is_buffer] ? 2 :
                    [dict exists $registers $name] ? 1 : 0}]
    set row [dict get $counts $path]
    lset row $kind [expr {[lindex $row $kind] + 1}]
    dict set counts $path $row
}

set report [open $OUT/unit_cells.txt w]
puts $report [format "%-44s %-20s %8s %8s %8s %6s %6s %8s" unit module logic registers buffers ties macros "with units below"]
set total {0 0 0 0 0}
foreach path [lsort [dict keys $counts]] {
    lassign [dict get $counts $path] gates flops buffers ties macros
    set below 0
    dict for {other row} $counts {
        if {$path eq "" || $other eq $path || [string equal -length [string length $path/] $path/ $other]} { incr below [expr {[lindex $row 0] + [lindex $row 1]}] }
    }
    puts $report [format "%-44s %-20s %8d %8d %8d %6d %6d %8d" [expr {$path eq "" ? "(top)" : $path}] \
        [dict get $unit_module $path] [expr {$gates + $flops}] $flops $buffers $ties $macros $below]
    set total [lmap sum $total part [dict get $counts $path] { expr {$sum + $part} }]
}

puts $report ""
puts $report [format "%-20s %9s %8s %12s" module instances logic "per instance"]
set by_module [dict create]
dict for {path row} $counts {
    dict lappend by_module [dict get $unit_module $path] [expr {[lindex $row 0] + [lindex $row 1]}]
}
foreach module [lsort [dict keys $by_module]] {
    set logic [dict get $by_module $module]
    set sum   [expr [join $logic +]]
    puts $report [format "%-20s %9d %8d %12.0f" $module [llength $logic] $sum [expr {double($sum) / [llength $logic]}]]
}

lassign $total gates flops buffers ties macros
puts $report ""
puts $report "logic_cells [expr {$gates + $flops}]"
puts $report "registers   $flops"
puts $report "buffers     $buffers"
puts $report "ties        $ties"
puts $report "macros      $macros"
close $report
puts "logic_cells [expr {$gates + $flops}] (buffers $buffers, ties $ties, macros $macros aside)"

# ----------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------
write_netlist -flat -paths $OUT/ddmc.v
write_register_record -flat $OUT/registers.tsv
