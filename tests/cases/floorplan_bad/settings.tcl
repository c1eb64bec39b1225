# ----------------------------------------------------------------
# settings.tcl  Layout settings with a signal layer above Metal5
# ----------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. .. flow settings.tcl]
set max_routing_layer    TopMetal1
