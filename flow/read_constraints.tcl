# ----------------------------------------------------------------
# read_constraints.tcl  Read the constraints and stop on any warning
# ----------------------------------------------------------------

# A pattern that matches nothing is only a warning to the reader, so
# every warning or error while the file is read fails the stage.
sta::redirect_string_begin
read_sdc $::env(LAYOUT_SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp {\[(WARNING|ERROR)} $sdc_messages]} {
  puts "CONSTRAINTS FAIL: $::env(LAYOUT_SDC) does not read cleanly"
  exit 1
}
