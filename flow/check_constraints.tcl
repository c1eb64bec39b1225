# ----------------------------------------------------------------
# check_constraints.tcl  Stop a stage on gaps in the constraints
# ----------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
        -generated_clocks -no_output_delay]} {
  puts "CONSTRAINTS FAIL: unconstrained endpoints, unclocked registers, loops or outputs without delay"
  exit 1
}

# Inputs without an input delay pass only where the settings name them
# as bounded by set_max_delay instead.
sta::redirect_string_begin
check_setup -verbose -no_input_delay
set missing_inputs [sta::redirect_string_end]
foreach line [split $missing_inputs "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> port] && $port ni $max_delay_inputs} {
    puts "CONSTRAINTS FAIL: input $port has neither an input delay nor a bound"
    exit 1
  }
}
