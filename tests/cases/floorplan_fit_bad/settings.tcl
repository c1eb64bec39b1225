# ----------------------------------------------------------------
# settings.tcl  Layout settings for a netlist grown by a quarter
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set cell_growth          0.40
