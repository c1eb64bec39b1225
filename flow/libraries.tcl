# ----------------------------------------------------------------
# libraries.tcl  Cell and macro views for every layout stage
# ----------------------------------------------------------------

if {[llength $library_corners] == 1} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
} else {
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}
