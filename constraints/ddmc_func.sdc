# ----------------------------------------------------------------
# ddmc_func.sdc  Functional mode constraints
# ----------------------------------------------------------------

# The late change and the speed grade pass other values in through the sign-off mode's variables
foreach {name value} {CORE_PERIOD_NS 8.695 HOLD_UNCERTAINTY_NS 0.04 MAX_TRANSITION_NS 1.2} {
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
create_clock -name clk_core -period $CORE_PERIOD_NS [get_ports clk_core]
create_clock -name clk_dl   -period 20.0  [get_ports clk_dl]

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
# Functional mode holds the scan enable and the test mode low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set reset_ports    [get_ports {rst_core_n rst_dl_n}]
set other_inputs   [ddmc_ports_except [all_inputs]  {clk_core clk_dl rst_core_n rst_dl_n cor_* dl_*}]
set other_outputs  [ddmc_ports_except [all_outputs] {win_* dl_*}]

# ----------------------------------------------------------------
# Correlator interface
# ----------------------------------------------------------------
set_input_delay  {*}$core_outside -max 3.5 [get_ports cor_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports cor_*]

# ----------------------------------------------------------------
# Window update interface
# ----------------------------------------------------------------
set_output_delay {*}$core_outside -max 4.3 [get_ports win_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports win_*]

# ----------------------------------------------------------------
# Map stream interface
# ----------------------------------------------------------------
set_input_delay  {*}$dl_outside   -max 9.0 $dl_inputs
set_input_delay  {*}$dl_outside   -min 0.0 $dl_inputs
set_output_delay {*}$dl_outside   -max 9.0 $dl_outputs
set_output_delay {*}$dl_outside   -min 0.0 $dl_outputs

# ----------------------------------------------------------------
# Test interface
# ----------------------------------------------------------------
set_input_delay  {*}$core_outside -max 3.5 $other_inputs
set_input_delay  {*}$core_outside -min 0.0 $other_inputs
set_output_delay {*}$core_outside -max 4.3 $other_outputs
set_output_delay {*}$core_outside -min 0.0 $other_outputs

# ----------------------------------------------------------------
# Resets
# ----------------------------------------------------------------
# The port resets are asynchronous and reach only the reset synchronizers, so they are bounded to one core period and have no hold check
set_max_delay $CORE_PERIOD_NS -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# ----------------------------------------------------------------
# Crossings between clk_core and clk_dl
# ----------------------------------------------------------------
# The clocks are asynchronous and every crossing passes a synchronizer or is a FIFO word held until its pointer is synchronized, so each direction is bounded to one core period and has no hold check
set_max_delay $CORE_PERIOD_NS -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dl]
set_max_delay $CORE_PERIOD_NS -ignore_clock_latency -from [get_clocks clk_dl]   -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dl]
set_false_path -hold -from [get_clocks clk_dl]   -to [get_clocks clk_core]
