# ----------------------------------------------------------------
# ddmc_shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------

# The late change passes other values in through the sign-off mode's variables
foreach {name value} {HOLD_UNCERTAINTY_NS 0.04 MAX_TRANSITION_NS 1.2} {
    if {![info exists $name] && [info exists ::env($name)]} { set $name $::env($name) }
    if {![info exists $name]} { set $name $value }
}

proc ddmc_ports_except {ports patterns} {
    set found {}
    foreach port $ports {
        set name [get_full_name $port]
        set listed 0
        foreach pattern $patterns { if {[string match $pattern $name]} { set listed 1 } }
        if {!$listed} { lappend found $port }
    }
    return $found
}

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------
# Both clocks come from the tester at the shift rate and in phase, so paths between them are timed as one clock
create_clock -name clk_core -period 40.0 -waveform {0 20} [get_ports clk_core]
create_clock -name clk_dl   -period 40.0 -waveform {0 20} [get_ports clk_dl]

set_clock_uncertainty -setup 0.26                 [all_clocks]
set_clock_uncertainty -hold  $HOLD_UNCERTAINTY_NS [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition $MAX_TRANSITION_NS [current_design]

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------
# Shift mode holds the scan enable and the test mode high, which opens the clock gates and bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set dl_outside   [at_mean_arrival clk_dl]

set dl_inputs  [get_ports -filter "direction == input"  dl_*]
set dl_outputs [get_ports -filter "direction == output" dl_*]

set core_inputs  [ddmc_ports_except [all_inputs]  {clk_core clk_dl dl_*}]
set core_outputs [ddmc_ports_except [all_outputs] {dl_*}]

# ----------------------------------------------------------------
# Ports on clk_core
# ----------------------------------------------------------------
set_input_delay  {*}$core_outside -max 16.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# ----------------------------------------------------------------
# Ports on clk_dl
# ----------------------------------------------------------------
set_input_delay  {*}$dl_outside   -max 16.0 $dl_inputs
set_input_delay  {*}$dl_outside   -min 0.0  $dl_inputs
set_output_delay {*}$dl_outside   -max 16.0 $dl_outputs
set_output_delay {*}$dl_outside   -min 0.0  $dl_outputs
