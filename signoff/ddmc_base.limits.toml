# Hambledon-DDMC base revision targets

[timing]
max_slew_ns = 1.2

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.04, 0.26]
