# Hambledon-DDMC late change targets

[timing]
max_slew_ns = 0.9

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.06, 0.26]
